Runs wt0 to rel12: one beat per cycle at small weights and after a pause
=========================================================================

Two faults of releases 1.4, 2.1 and 3.1 kept the output below one beat per
cycle while every class had credits and ``tx_ready`` was high. Both are
mended by one more RTL patch after the weights mend
(``eco/rate_rtl.patch``), with their tests in ``eco/rate_tb.patch``, and
each product was laid out anew as releases 1.5, 2.2 and 3.2.

Faults
------

The weights mend refilled one round per cycle. The later TLPs of a write
are granted without a deficit check, and while another class with deficit
left waited for the end of that write no refill ran, so a 4 KB write at
weight 1 ended about 60 beats in debt. Once the waiting class had sent its
TLP, the class in debt was ready, neither had deficit left, and the output
stayed idle for about one cycle per beat of debt.

After a controller pause a class that streams holds hundreds of beats, with
both banks below 64 free lines. The balance rule then fired on its own
beats as the reader took them, each yield cost an output cycle while the
input went on, and the buffer stayed full for as long as the class kept
streaming. The rule was written for a class without credits, and the
premise that a streaming class holds fewer than 20 beats does not hold
after a pause.

Mend
----

- A refill adds 2^(j-1) rounds at once, where 2^j is the fewest rounds
  after which some ready class has deficit left (j from 2 to 8), and one
  round otherwise. No ready class gets deficit back before the last of
  those rounds, so the shares are those of as many single refills. A class
  in debt waits at most seven cycles, which the grant queue covers.
- The arbiter registers ``credit_wait``, one bit per class whose write at
  the window head or open in the arbiter is not covered by its credits. The
  balance rule makes a read wait only for a beat of such a class.

Testbench
---------

The new cases run in the credits, workload and held runs (Testbench
section of the specification). Figures at seed 1, on release 1.4's RTL
(run wt0) and on the mended RTL (run wt1):

==============================================  ===============  ===============
figure                                          wt0, 4 / 8       wt1, 4 / 8
                                                classes          classes
==============================================  ===============  ===============
``weight_one_burst_idle_cycles`` (at most 2)    51 / 51          0 / 0
``weight_one_mix_beats_per_cycle``              0.9525 / 0.9755  1.0000 / 1.0000
``weight_four_mix_beats_per_cycle``             0.9965 / 0.9996  1.0000 / 1.0000
``pause_one_class_beats_per_cycle``             0.5956 / 0.5956  1.0000 / 1.0000
``pause_workload_beats_per_cycle``              0.9618 / 0.9872  1.0000 / 1.0000
``held_class_aligned_input_beats_per_cycle``    1.0000 / 1.0000  1.0000 / 1.0000
==============================================  ===============  ===============

Each new case fails on release 1.4's RTL at both class counts. Two trials
on modified copies of that RTL show that the cases tell the faults apart:
with the weights patch taken out the three weights cases pass, and with
``read_yield`` held low both pause cases pass while the held run fails at
seeds 1 to 4 at both class counts. The held trials depend on the random
draws. With ``read_yield`` held low the existing mixed trial of 3-beat held
writes among 4-beat writes failed in 4 of seeds 1 to 8 at four classes and
in 1 at eight, which is why the aligned trials repeat that interleave. The
other held figures are unchanged by the mend, the one-beat input rates
among them (0.9108 at four classes, 0.7356 at eight).

Arbiter trials
--------------

The first form of the refill compared each weight with the debt shifted by
j, and shifted and added the weight after the choice of rounds. Its deficit
path put a negation, the comparisons, the choice, the shift, an adder and a
limit in series, and release 1.5's base layout missed setup at SS by
34.9 ps (run w4l0)::

    Startpoint: u_arbiter.deficit[0][2]$_SDFF_PP0_
    Endpoint: u_arbiter.deficit[1][10]$_SDFF_PP0_
                                 -34.9   slack (VIOLATED)

The second form adds each power of two of the weight to the deficit in
parallel, takes the sign of each sum as the reach, and selects one sum by
a one-hot choice. Release 3.2's base layout then missed by 9.1 ps on the
grant path from a weight register to ``grant_addr[34]``, where the grant
check shared the one-round adder with the refill's select and three hold
cells stood before the endpoint (run w8l0). The final form keeps the grant
check on its own adder, as before the mend.

Layout
------

Every product is a new base layout of the mended RTL with its release's
settings and the threshold raise as the last stage. The recovery stage's
figures below are those of its own timer with sign-off's parasitics of the
base layout.

=====  =========  ===========  =====================  =====================
run    product    synthesis    base layout            after the raise
=====  =========  ===========  =====================  =====================
w4l1   1.5        52,853       setup +19.96, hold     setup +19.71, hold
                               +9.59 ps at FF         +9.69 ps
wfl1   2.2        52,941       setup +7.60, hold      setup +7.39, hold
                  (833 ps)     +5.16 ps at FF         +8.82 ps
w8l1   3.2        67,965       setup +2.16, hold      setup +2.18, hold
                               +8.66 ps at FF         +9.07 ps
=====  =========  ===========  =====================  =====================

The mend adds 1,735 cells at four classes and 4,968 at eight (synthesis,
against runs m4l2 and m8l2), and 2,247 at 833 ps.

The sign-off runs with ``--record`` on these layouts (w4f0, wff0, w8f0)
were stopped once the slack check of two of them had failed. Release 2.2
missed setup at SS on an input path that the recovery had read as met,
after raising its input buffer and three hold cells to RVT::

    fail setup/func/SS: -0.001144 ns (at least 0), fc_pd[0] to u_arbiter.return_data[0]$_DFF_P_/D;
      3 of 36420 endpoints miss, by 0.002096 ns in all

Release 3.2 missed by 2.5 ps from ``pkt_data[267]`` to
``u_stage.head_data[267]``, one endpoint. Release 1.5 passed its slack
check, and every check that had finished on the three passed (size,
placement, structure, design, crossings, equivalence, LVS, grid, power,
electrical, parasitics, corners, bench, coverage, RTL and IR among them).

The router's timer takes the port delays from another reference register
than sign-off does (see the README's open items), and read these input
paths at least 8.4 ps looser on release 2.2 (its floor there was 7.3 ps).
The recovery now keeps the cells from the ``pkt_``, ``tx_`` and ``fc_``
inputs to their first registers at their flavour (4,983, 5,100 and 6,130
cells), and runs w4l2, wfl2 and w8l2 redo that stage on the same base
layouts. Sign-off's parasitics and slack on them (runs w4s1, wfs1, w8s1,
``--only parasitics,slack``):

=====  =========  ==============  ==============
run    product    setup at SS     hold at FF
=====  =========  ==============  ==============
w4s1   1.5        +21.0 ps        +9.61 ps
wfs1   2.2        +7.5 ps         +8.81 ps
w8s1   3.2        +5.2 ps         +9.07 ps
=====  =========  ==============  ==============

Setup at SS keeps less margin than in releases 1.4 and 2.1 (+29.6 and
+10.2 ps) and more than in release 3.1 (+3.9 ps).

Release run
-----------

Run rel12 is a clean ``make signoff SIGNOFF_FLAGS=--record`` of commit
5a8cabd, the three products side by side at 5 threads each
(runs/rel12_make_signoff.txt). Its first start stopped when the build disk
filled, and it was started again from an empty build folder. Every final
and base DEF equals that of runs w4l2, wfl2 and w8l2 (and w4l1, wfl1,
w8l1) byte for byte.

- Releases 1.5 and 2.2 gave SIGNOFF PASS with 29 checks each, the rebuilt
  views equal to the committed ones (13 of 13), and recorded their figures.
- Release 3.2's sign-off process was ended by the kernel's out-of-memory
  killer after its design check, while a CI run ran beside the three
  sign-offs. Its sign-off and project checks ran again in the same clone
  with ``make signoff-hif8 SIGNOFF_FLAGS=--record``: 28 of 29 checks
  pass, and gatesim fails one run (below).
- Release 2.2's MTBF step stopped, because the flow gave the core reset
  state's synchronizer an SDFHx4, whose Liberty tables start at 2.88 fF.
  Characterizing every first stage at 2.88 fF failed as well (the SDFHx2
  fit at SS found 4 resolved points of the 5 needed), so the step now takes
  a load for that one cell (commit 7272cfa) and passed again in the clone.
- Every other project check passed on each product, the benches at every
  period passed at four and eight classes (98 of 98 each), and the planted
  faults were caught (7 of 7).

=====================================  ==================  ==================  ==================
check                                  release 1.5         release 2.2         release 3.2
=====================================  ==================  ==================  ==================
scan shift                             20 chains, 832 to   20 chains, 832 to   20 chains, 1,000
                                       833 flops           833 flops           flops
four-state reset run                   pass                pass                pass
SLVT share (at most 25%)               1.7%                3.6%                4.6%
floorplan and scan                     0 misses            0 misses            0 misses
sensor supply (14 mV)                  10.12 mV            11.26 mV            9.86 mV
hand-off read-back                     pass                pass                pass
test top (3 ps)                        pass                pass                pass
port register (sensor_alarm)           pass                pass                pass
equivalence to the RTL                 12 s                11 s                14 s
hold cells                             7,922               7,960               9,616
synchronizer MTBF at SS, least         1.5e12 years        2.2e7 years         1.5e12 years
workload power at TT (estimate)        158.8 mW            191.7 mW            162.7 mW
cell leakage at SS, default activity   389.3 uW            518.0 uW            619.2 uW
=====================================  ==================  ==================  ==================

Cell leakage at SS rose from 333, 417 and 455 uW in releases 1.4, 2.1 and
3.1. The input paths keep their flavour, and the refill's logic adds
cells.

Release 3.2's gatesim check failed the apb run of the synthesized netlist
at every start (three seeds and all ones), and passed it on the final
netlist::

    fail synth/test=apb: fails from seed1, seed2, seed3, ones: ... cycle 25480:
      sensor_alarm 0 after pclk edge 2547, the edge model has 1 (ALARM 01, alarm_enable 1)

A copy of the run's flattened netlist with a print in an always block on
pclk showed, at the edge of 25,479 ns, the next transfer's setup values
(psel 1, penable 0, paddr 0x48, pwdata 1) rather than the SENSOR_CTRL
write that ends at that edge, and sensor_alarm's D input at 0. The
registers thus take inputs that the testbench changes with non-blocking
assignments at the same edge. The item stands in ``signoff/pending`` as
the gate-level simulation's, and release 3.2 is not signed off.

``make bench-gates`` (commit f769bed) stands in for it. It runs the apb
test on the synthesized netlist in the four-state simulator with the kit's
cell models, whose flops switch 10 ps after the clock. On rel12's netlist
it passes (4 s), and on a copy with the D input of
``u_regs.sensor_alarm`` tied to 0 it fails, as a check must. It ran by hand
after run rel12 and is now a step of ``make signoff-hif8``.

Open
----

- Release 3.2 is not signed off: gatesim fails the apb run of its
  synthesized netlist (above), which stands in ``signoff/pending``.
- Setup at SS keeps +7.5 ps in release 2.2 and +5.2 ps in release 3.2.
- Mutant 5 of the four-class draw is equivalent by the argument in the
  specification, not by a proof that ran.
- The held trials depend on the random draws. With ``read_yield`` held low
  the existing mixed trial of 3-beat held writes among 4-beat writes failed
  in 4 of seeds 1 to 8 at four classes and in 1 at eight, and the aligned
  trials in 6 and 3. The bench runs one seed.
- The router's timer and sign-off disagree on port paths, and the cause was
  not traced. The recovery leaves input paths alone instead.
