Run r5: sign-off of the class bank balance
==========================================

Run r5 places and routes the netlist of commit 32e172c, which adds the class
bank balance to the staging unit (record h1_held_class.rst), in the frozen
outline, and runs the whole sign-off with ``--record`` (commit 9854470). The
flow, its settings and the outline are those of run r3. The verdict lines
are in r5_signoff_report.txt::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS hif: 29 passed; not applicable: frozen, antenna, levels, faults, record

The first flow run after the change left the stages of the earlier netlist
in place, because the run folder was told that its copy of the netlist is
current, and only the GDS merge ran again. Its report still showed run r3's
paths. The flow's make include now compares the content of the netlist and
the constraints with the run's copies and drops every stage result when
they differ.

The balance adds 924 cells (per-class counters and flags, and the released
slot's class in the reader's release queue). The yield signal reaches the
SRAM enables and the reader's commit. Setup at SS improved slightly, since
the layout moved. Hold at FF dropped to +6.5 ps, on a path from the skid
head into a buffer macro's write data (an estimate, as the SRAM's hold rests
on its abstract view). That still keeps the 6 ps that flat timing at a chip
top takes from a block.

=================================  ===================  ===================
figure                             run r4 (r3 layout)   run r5
=================================  ===================  ===================
cells (synthesis)                  50,014               50,938
cell area routed (um²)             11,594               11,564
utilization, routed                50.8 %               50.8 %
setup, SS                          +25.8 ps             +27.5 ps
hold, FF                           +9.5 ps              +6.5 ps
clock slew, TT                     24.5 ps              27.0 ps
port register skew, SS             23.4 ps              21.4 ps
IR drop VDD, VSS, VDD_SNS          2.47, 2.09, 0.29 %   2.49, 2.07, 0.29 %
sensor supply, drop and rise       12.56 mV             12.64 mV
power, workload at TT              163.1 mW             163.8 mW
SLVT share (final netlist)         2.3 %                3.8 %
scan chains                        828 to 829           832 to 833
mutants caught, all and control    29/30, 19/20         29/30, 19/20
coverage, lines and branches       99.3 %, 98.8 %       99.7 %, 99.1 %
held-class input, 128 B and more   not run              1.0000 beat/cycle
=================================  ===================  ===================

Figures that involve the SRAMs (timing, IR drop, power) rest on their
abstract models and are estimates. The project's own checks on the final
layout pass: scan shift through all 20 chains, the four-state reset check,
the Vt mix, the floorplan and scan targets, the clock tree report, the
sensor supply, the hand-off constraints read back and the test top.
