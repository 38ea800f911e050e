Runs m4l1 to m8pw1: the STATUS clear and the class weights mended
===================================================================

Two faults of release 1.2's RTL were shared by every product. A STATUS
write of zeros that landed as a clear's acknowledge came back kept the
cleared bit hidden for good, and weighted round robin did not follow the
weights: a ready class without deficit was granted whenever a class with
deficit was loading, and a new round went to the class granted last even
when no class had deficit. Both are mended by patches after release 1.2's
(``eco/status_clear_rtl.patch``, ``eco/weights_rtl.patch``), and each
product was laid out anew from the mended RTL.

Arbiter trials
--------------

We first let only a class with deficit left start a TLP, with the refill
in any cycle. The four-class workload then fell to 0.9999 beat per cycle:
in cycle 6,065 class 0 held the round open while it loaded its next
write, class 2 was ready without deficit, and the output went idle seven
cycles later.

::

    6065000 arb: room=1 hungry=0/0 refill=0 fresh=1/2 pick=0 ... pos=0001 hold=0001
    6072 idle: 0:2/3 (62/1016) 1:4/4 (61/1004) 2:3/3 (64/1024) 3:0/0 (64/1024)

A ready class without deficit may therefore borrow against its next share,
but only while its deficit plus its weight is above 0, so no class runs
more than one round ahead. The weight cases then passed, but the testbench
review found that a class with a weight of 129 or more still borrowed with
its debt at the 128-beat limit, where the clamp forgave what it borrowed.
Borrowing now also needs the debt short of the limit (commit 778eb54). The
case at weights 192 (4 KB writes) and 32 (one-TLP writes) shows it:

=========================  ====================  ===================  ======
arbiter                    class 0 (weight 192)  class 1 (weight 32)  result
=========================  ====================  ===================  ======
borrowing at the limit     2,240 (share 2,137)   253 (share 356)      FAIL
mended                     1,664 (share 1,643)   253 (share 274)      pass
=========================  ====================  ===================  ======

The four weight cases on release 1.2's RTL and on the mended RTL, beats
until the first class ran dry against each class's share:

=======================  ==================================  ===============================
case                     release 1.2                         mended
=======================  ==================================  ===============================
4, 8, 16, 32             48, 32, 60, 109 (17, 33, 66, 133)   20, 32, 64, 109 (15, 30, 60, 120)
1, 255                   196, 197 (1.5, 392)                 4, 197 (0.8, 200)
every weight 1, 8        one class 53, the others 8          48 or 53 each (share 48.6)
classes
=======================  ==================================  ===============================

Every run of the bench passes on the mended RTL at four and eight classes
at 0.833 and 1.0 ns, with 1.000 beat per cycle sustained and with a class
held, and release latency 8 cycles.

Layout
------

Each product is a new base layout of the mended RTL with its release's
settings, and the threshold raise as the last stage on sign-off's
parasitics of the base layout (setup and hold below are the recovery
stage's figures with those parasitics; sign-off's follow).

=====  =========  ===========  =====================  =====================  ===========================
run    product    synthesis    base layout            after the raise        sign-off (``--record``)
=====  =========  ===========  =====================  =====================  ===========================
m4l2   1.4        51,118       setup +73.7, hold      setup +23.1, hold      m4f1: PASS, 29 checks,
                               +4.66 ps at FF         +9.13 ps               +29.6, +9.12 ps
mfl2   2.1        50,694       setup +10.2, hold      setup +10.0, hold      mff1: PASS, 29 checks,
                  (833 ps)     -2.65 ps at FF         +5.26 ps               +10.2, +9.77 ps
m8l2   3.1        62,997       setup +3.8, hold       setup +3.5, hold       m8f1: PASS, 29 checks,
                               +8.80 ps at FF         +9.84 ps               +3.9, +9.83 ps
=====  =========  ===========  =====================  =====================  ===========================

Detailed routing ended with 0 violations on all three. The recovery
stage times both corners in one session, and its hold at FF read +5.26 ps
on release 2.1, where the FF corner loaded alone gave +9.76 ps on the same
database and sign-off gave +9.77 ps.

Run mff1 ran release 1.2's testbench cases, not the mended ones, on the
grade's RTL: the grade's design file still took release 1.2's testbench
copy, as release 2.0 had. It now takes the grade's own copy (commit
ea677da), whose twelve runs pass at 833 ps with the mends' cases (16 of
16 bench items, and the same runs at four classes in CI at 0.833 ns). The
recorded figures come from the workload and held-class runs, which the
testbench patch leaves as they were.

Three record runs were stopped and run again: release 3.1's first one
failed the bench while its testbench patch was still being written, and
the others were made before the debt-limit mend.

Project checks (runs m4c1, mfc1, m8c1)
--------------------------------------

On each product's final netlist and layout, by the make targets that
``make signoff-power``, ``signoff-fast`` and ``signoff-hif8`` run:

===============================  ==================  ==================  ==================
check                            release 1.4         release 2.1         release 3.1
===============================  ==================  ==================  ==================
scan shift                       20 chains, 832 to   20 chains, 832 to   20 chains, 999 to
                                 833 flops           833 flops           1,000 flops
four-state reset run             pass                pass                pass
SLVT share (at most 25%)         1.1%                2.9%                2.2%
floorplan and scan               0 misses            0 misses            0 misses
sensor supply (14 mV)            10.26 mV            11.36 mV            10.03 mV
hand-off read-back               pass                pass                pass
test top (3 ps)                  pass                pass                pass
port register (sensor_alarm)     pass                pass                pass
equivalence to the RTL           19 s                19 s                25 s
hold cells                       9,344               7,744               8,753
synchronizer MTBF at SS          1.3e11 years        3.6e5 years         1.3e12 years
power breakdown (m4pw1, mfpw1,   161.067 mW, sign-   192.317 mW, sign-   164.141 mW, sign-
m8pw1)                           off's figure        off's within 0.05%  off's figure
cell leakage at SS, default      332.7 uW (at most   417.4 uW            455.4 uW
activity                         660)
===============================  ==================  ==================  ==================

The hand-off read-back first failed on release 2.1 with one file for each
mode, written at SS: at FF the file's reference register gave output hold
4.83 ps off the project's constraints, against the 4 ps allowed there.
The constraints are now written for each mode and corner, each with its
own corner's reference register, and every product reads back with no
difference at SS and FF, held to 1 ps. The read-back and the test top ran
again on the views written so (the ones committed). Release 3.1's sign-off
target ran its read-back on views of the earlier form, which no longer
match the check, and it was run again on the new views.

The synchronizer MTBF step stopped on releases 1.4 and 2.1 as it had on
release 3.0: the flow gave the weight request synchronizer an SDFHx2,
whose Liberty tables start at 1.44 fF. Both now characterize every first
stage at 1.44 fF.

Open
----

- Setup at SS keeps +3.9 ps in release 3.1 and +10.2 ps in release 2.1.
  The base layouts land where their flows put them (+15.6 and +19.7 ps
  before), and both meet the bar.
- Release 2.1's MTBF at SS is at least 3.6e5 years, against 8.3e5 years in
  release 2.0, for the weight request synchronizer at 833 ps.
- The run records' sign-off views (``--record``) were written before the
  hand-off constraints went to one file a corner, so their ``rebuilt``
  check compared the earlier views. The release runs of the clean rebuild
  (rel11, all three products; rel10 stopped before release 3.1's verdict)
  compare the committed ones, 13 of 13.
