Runs h8s1 to h8r1: the eight-class derivative
=============================================

Release 3.0 (level ``hif8``) is release 1.3's function at
``NUM_CLASSES`` = 8, laid out anew in its own outline (plan in Mirfak-HIF
eight-class derivative). The RTL was frozen at commit 7e3ab17 and the
outline drawn from that netlist. Every run below used that RTL unchanged,
so no patch was made to the derivative's copy after the freeze. The flow
takes release 2.0's settings (``flow/fast_config.mk``) at 1.0 GHz in the
derivative's outline (``flow/hif8_config.mk``). The bench and the model at
eight classes are recorded apart (runs h8b1 and h8m1).

Runs
----

=======  ===================  ============================================================
run      stage reached        what it showed
=======  ===================  ============================================================
h8s1     synthesis            62,727 cells of 10,410.6 um² (15 SLVT), 22 macros. Worst
                              path with ideal clocks before repair -127.8 ps (the arbiter's
                              TLP cutting), +3.9 ps by synthesis' layout estimate.
h8p0     global placement     Stopped at the spare count: the longer strip holds 35
                              clusters with 50 flops, 490 gates and tie-high cells and 60
                              tie-low cells, where the check asked for release 1.2's 50,
                              476 and 59.
h8p1     placement            The count became a setting (``HIF_SPARE_COUNTS``), release
                              1.2's by default. Placed at 49.4 %, worst slack -45.7 ps with
                              ideal clocks before the tree's repair (the 8-way deficit
                              search). The early sign-off passes its 5 checks, and the
                              floorplan check finds 0 misses.
h8l1     GDS                  Global route with no overflow, setup -7.7 ps and hold
                              +10.0 ps by the flow's estimate, 0 DRC markers after
                              detailed routing, 11,606 hold cells. The flow's final slack
                              +4.7 ps.
h8x1     sign-off, 7 checks   On h8l1's layout: parasitics, slack, electrical, IR,
                              routing, grid and macros pass, and its clock check was
                              stopped unfinished. Setup +15.3 ps at SS, hold +9.5 ps at
                              FF, VDD drop 2.25 %.
h8v1     threshold recovery   On h8l1's database with h8x1's parasitics: 72,995 cells
                              resized (69,499 LVT to RVT, 1,943 SLVT to RVT, 1,553 SLVT to
                              LVT), no net rerouted.
h8f1     sign-off, --record   SIGNOFF PASS, 29 checks.
h8c1     project checks       Every one passes but the hand-off read-back (below).
h8pw1    power breakdown      164.671 mW at TT, equal to sign-off's.
h8r1     sign-off, --release  SIGNOFF PASS, 30 checks, the record at 26 of 26 figures.
=======  ===================  ============================================================

Sign-off of the derivative (run h8f1)
-------------------------------------

Run h8f1 is ``signoff run signoff/hif8.toml --record`` on h8v1's layout
(excerpt in ``runs/h8f1_signoff_report.txt``). Its figures:

==========================================  =====================  ===================
figure                                      limit                  h8f1
==========================================  =====================  ===================
setup, worst of both modes, SS              0                      +15.6 ps
hold at FF                                  +6 ps (flat top)       +8.88 ps
sustained rate, writes of 128 B or more     1.0 beat per cycle     1.000
release latency                             12 cycles              8
bench, gate-level runs                      every run              16 of 16, 24 of 24
standard cells                              126,000                62,727 (synthesis)
VDD drop / VSS rise                         3 %                    2.24 % / 2.44 %
sensor supply (``check-sensor-supply``)     14 mV                  9.96 mV
clock slew, port skew                       sign-off's             26.2 ps, 35.7 ps
workload power at TT                        --                     164.7 mW (estimate)
==========================================  =====================  ===================

The SRAM figures rest on their abstract views and are estimates. The
held-class run at eight classes takes 1.0 beat per cycle at the input with
room, and the one-beat held case 0.70 in and 0.47 out, because at eight
classes a held class fills its own 256-entry window memory after about
252 one-beat writes, and the single in-order input then waits for it.

Project checks (run h8c1)
-------------------------

On h8v1's final netlist and layout, each by its make target as
``make signoff-hif8`` runs them:

=======================================  ======  ================================================
check                                    result  figure
=======================================  ======  ================================================
scan shift through every chain           pass    20 of 20 chains, 999 to 1,000 flops
four-state reset run                     pass    8 of 8 control outputs known
SLVT share                               pass    2.1 %, at most 25 %
floorplan and scan                       pass    46.0 % at the start, 51.0 % placed, 0 misses
clock report                             pass    clk skew 70.2 ps at SS, pin slew up to 34.1 ps
sensor supply                            pass    2.27 mV drop and 7.69 mV rise, 9.96 mV of 14
hand-off read-back                       FAIL    FF: +10.42 ps against 10 (setup, inputs) and 4
                                                 (hold, outputs)
test top                                 pass    models within 3.0 ps at every port group
port register (``sensor_alarm``)         pass    a pclk register
equivalence to the derivative's RTL      pass    15 s
hold cells                               pass    11,606 cells, 872.8 um²
synchronizer MTBF                        pass    least at SS 3.4e11 years (core reset, one
                                                 release every 80 ns)
power breakdown (run h8pw1)              pass    164.671 mW, sign-off's figure
=======================================  ======  ================================================

The MTBF step first stopped: the flow had sized the APB side's reset
synchronizer's first stage to an SDFHx3 in SLVT, whose Liberty tables start
at 1.44 fF, while the step characterizes at 1 fF. The derivative's step now
characterizes every first stage at 1.44 fF.

Hand-off read-back
------------------

The hand-off constraints keep one reference register for the port delays,
the one that SS picks (``u_tlp.g_out_entry[1].entry_data[104]``). At FF that
register's clock arrives 10.4 ps from the mean, where the project's
constraints take another register:

::

    func   fast    inputs   max       233.60     244.01  +10.42 FAIL
    func   fast    outputs  min        37.12      47.54  +10.42 FAIL
    shift  fast    outputs  min        37.12      47.54  +10.42 FAIL

Two other picks were tried on the same layout and neither kept SS within
its 1 ps. With both corners loaded, the sign-off helper's pick (the
register nearest the mean at both) brought FF within 1.5 ps but moved SS by
2.0 ps. A pick that counted the distance at SS four times moved SS by
9.5 ps, since the reference shares less clock path with the launching
registers of the worst output. Both were taken out again, and the miss
stands in ``signoff/pending`` with these figures. A fix lies in the clock
tree (port registers whose arrival is near the mean at both corners) or in
a hand-off file per corner.

Open
----

- The hand-off read-back at FF, above.
- Cell leakage at SS is 491.0 uW in the workload's states (460.5 uW with the
  timer's default activity), against release 1.3's 343.3 uW. The
  derivative has 23 % more cells and 15.6 ps of setup margin where release
  1.3 had 22 ps, so fewer cells could be raised.
- The clean ``make signoff`` of the release commit (run rel9) passes at all
  seven levels, and its one failing step is the hand-off read-back above.
