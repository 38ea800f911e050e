Runs fa1 to fa11 and fr1: the 1.2 GHz grade
============================================

Release 2.0 is release 1.2's function laid out anew for ``clk`` at 833 ps
(level ``hif_fast``, plan in Mirfak-HIF 1.2 GHz grade). Synthesis runs at
833 ps on release 1.2's unchanged RTL (``make fast-synth``): 50,873
standard cells, 8,498 um², 0.3 % SLVT, met by synthesis's own estimate,
where release 1.2's synthesis at 1.0 GHz had stopped 4 ps inside its clock
with an ideal-clock worst slack of -106 ps. Runs fa1 to fa11 are trial
layouts of that netlist (``make fast-layout FAST_RUN=NAME``, about four
minutes each on eight threads), each judged by sign-off's slack and
electrical checks or more. Run fa11 became the base layout and fr1 is its
threshold recovery, signed off whole.

=====  =========================================================================
run    what it showed
=====  =========================================================================
fa1    Release 1.0's flow and settings at 833 ps. Placed timing met 833 ps
       with +9.6 ps before the tree, and the whole sign-off read setup
       +14.7 ps at SS and hold +9.0 ps at FF, with every physical check
       passing but one: VDD drop 3.016 % (21.1 mV) at a clock gate east of
       the sensor, where the core's VDD comes 80 um along M8. The sensor's
       pins read 14.34 mV against 14. Two runs of the locked bench failed
       at 833 ps (see below). 14,085 hold cells.
fa2    Chains with their clock leaves ordered by arrival over each whole
       run, and hold repair on global routes only. Global routing failed:
       a run spans much of the strip, so the chains crossed each other and
       11 % of the die asked for more than routing could fill.
fa3    Leaves ordered four at a time: routing closed, 12,904 hold cells.
       The flow's shift-mode repair left -4.2 ps at FF.
fa4    Hold repair on global routes only, with the chains as in fa1:
       13,937 hold cells. Skipping the repair after the tree alone saves
       little, since the repair on global routes puts most cells back.
fa5    fa3 with 2.0 um M8 straps on the old pitch: sign-off hold -0.8 ps at
       FF, and 90 M8 spacing markers in the router's check (wide straps
       need 1.0 um, the old pitch left 0.7).
fa6    fa5 with the delay cells HB1xp67 to HB4xp67 open to hold repair:
       setup +20.3 ps, hold +8.2 ps, 7,946 hold cells.
fa7    fa6 with the spares placed after the first global placement: all
       585 cells of release 1.2's plan, 8,233 hold cells.
fa8    M8 at a 9.0 um pitch: the grid dropped every core strap within
       about 2 um of a ``VDD_SNS`` bar over the sensor, which left the
       sensor's VSS pins unconnected, and the flow's final report stopped
       (PSM-0069). Its first attempt had stopped earlier, when a control
       spare cluster found no clear point within 12 um of its unit's
       registers.
fa9    M8 at 2.0 um, 1.0 um apart, on a 10.2 um pitch: VDD drop 2.48 %
       (17.4 mV), but the sensor's pins 14.83 mV, since only two
       ``VDD_SNS`` bars crossed the sensor (3.31 mV of drop on them).
       Sign-off's removal check in shift read -10.3 ps at SS from
       ``rst_n`` to the core reset synchronizer, where the flow's shift
       repair read +23 ps: the synchronizers sit on a late leaf, and hold
       repair leaves the port nets alone.
fa10   A delay cell before each synchronizer's reset pins: every slack
       item passed, setup +20.0 ps, hold +7.5 ps.
fa11   The M8 offset moved to 4.72 um, so three bars and three VSS straps
       cross the sensor. The base layout of release 2.0: 8,427 hold cells.
=====  =========================================================================

Causes and fixes
----------------

Synthesis decided the clock. Release 1.2's worst groups at 1.0 GHz (the
arbiter's credit loop, the reader's next-slot loop, the completion unit's
release select into the deficit counters) were 27 to 50 ps inside their
period, so each needed 140 ps at 833 ps. Synthesized for 833 ps, the same
RTL placed with positive slack and no loop changed.

The grid was rebuilt for 196 mW. Wide M8 straps need 1.0 um of spacing,
and the grid tool drops core straps near the sensor's ``VDD_SNS`` bars,
which decided the 10.2 um pitch and the offset. The hold cells went down
with the delay cells and with leaf ordering, and the shift-mode removal
check at the reset synchronizers took a delay cell of its own.

Release layout (run fr1)
------------------------

The threshold recovery on fa11's database (``make fast-recovery``) swapped
55,046 cells (50,688 LVT to RVT, 2,323 SLVT to RVT, 2,035 SLVT to LVT) and
moved none. It kept 3,332 clock tree cells, 22 synchronizer flops and the
spares, and held its scenes to 22 ps of setup at SS and 6.9 ps of hold at
FF. The whole sign-off of ``signoff/hif_fast.toml`` with ``--record``
(runs/fr1_signoff_report.txt):

==============================  ==========================================
figure                          run fr1
==============================  ==========================================
setup at SS, function, shift    +19.7 ps, +4,722 ps (TT +107.9, FF +155.5)
hold at FF, SS                  +9.35 ps, +27.8 ps
workload power at TT            192.6 mW (estimate)
VDD drop, sensor pins           2.53 % (17.7 mV), 11.37 mV (estimate)
clock slew at TT, port skew     31.9 ps, 25.8 ps
throughput, release latency     1.000 beat per cycle, 8 cycles (at 833 ps)
cells, of them hold cells       71,031, 8,427
flavours                        74.6 % RVT, 21.8 % LVT, 3.6 % SLVT
DRC, LVS                        0 judged markers, pass
==============================  ==========================================

Every check passed but bench, coverage, mutants and gatesim, which two runs
of the locked testbench hold open at 833 ps (``signoff/pending``, and the
plan's section Testbench at 833 ps). The same bench at 1.0 ns on fr1's
synthesized and final netlists passed all 24 gate-level items
(``signoff/stand_in/hif_fast_1ns.toml``). The project's checks passed: scan
shift through the 20 chains, the four-state reset check, the Vt mix, the
floorplan and scan check, the clock trees (slew at register pins at most
35.9 ps at SS), the sensor supply, the hand-off constraints read back, the
test top (within 1.1 ps), the ``sensor_alarm`` register check, the
equivalence proof of the final netlist against the grade's RTL and the
power breakdown (run fp1).

The hand-off constraints were first written with SS and FF loaded and a
reference register chosen near the mean arrival at both corners. On a trial
layout (fa7) that read back within 0.23 ps at SS and 1.44 ps at FF, but on
fr1 the output setup slack at SS came out 9.5 ps higher than under the
project's constraints: port slack also depends on how much clock path the
reference shares with the launching register, which the mean arrival does
not see. With the reference that SS picks, as in release 1.3, fr1 reads
back exactly at SS and within 2.4 ps in setup (3.1 ps in hold) at FF, under
the bounds of 10 and 4 ps, which stay as they were.

Run frel is the release run of the sign-off command on fr1's layout. Its
bars allow nothing open, so it gives SIGNOFF FAIL, with bench, coverage,
mutants and gatesim failing on the same two runs of the locked testbench
and the other 26 checks passing, rebuilt views and the record included
(runs/frel_release_report.txt).

Runs mt1 and mt2 estimate the synchronizers' MTBF (review row V6). The
kit's Liberty gives no resolution time constant, so ``make
synchronizer-mtbf`` fits it on the first-stage cells in ngspice with the
kit's extracted cell netlists and transistor models, and takes the
resolution time from the setup slack from each first stage to its second
stage on the final layout. Run mt1 is the grade on fr1's layout. Run mt2
ran the same two steps on release 1.3's layout (pw4) with ``clk`` at
1,000 ps, leaving out the one ``pclk`` synchronizer whose first stage there
is SDFHx4 SLVT, whose Liberty tables start above the deck's 1 fF load.

=======================  ====  ============  ============  ==============
synchronizer at SS       cell  t (ps),       t (ps),       MTBF (years),
                               mt2           mt1           mt2 to mt1
=======================  ====  ============  ============  ==============
core reset               ASR   862           679           9.3e10, 8.3e5
clear request            SDFH  756           685           2.6e13, 7.5e10
table request            SDFH  847           680           3.4e16, 5.1e10
weight request           SDFH  843           655           2.4e16, 7.3e9
=======================  ====  ============  ============  ==============

ASR is DFFASRHQNx1 LVT, swept by releasing RESETN with D high (τ 16.01 ps
at SS, T\ :sub:`0` 6.60 ps), and SDFH is SDFHx1 LVT swept on D (τ
12.64 ps, T\ :sub:`0` 2.36 ps). Both runs gave the same τ for the same
cell, to the last digit. The first version of the script (commit 236e4ff)
swept the reset synchronizers' flop on D as well, which gave τ 15.83 ps
and T\ :sub:`0` 5.30 ps and 1.7e6 years for the core reset synchronizer.
The ``pclk`` synchronizers stay above 1e250 years. No local variation was
run. Run mt1's tables are in
runs/mt1_synchronizer_mtbf.txt.
