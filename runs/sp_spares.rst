Runs sp1 and sp2: spare cells on release 1.1
=============================================

Level ``hif_spares`` is release 1.1 with the spare-cell population of the
Mirfak-HIF spare cells page. ``flow/eco_spares.tcl``, run by ``make
spares-layout``, starts from release 1.1's ``6_final.odb`` (run e6) and
reads its sign-off parasitics. It places each cluster's cells in the places
of fill cells near the cluster's centre, ties their inputs, hangs the flops
on clock leaves, refills the gaps and routes the tie nets and the clock
leaves that took a flop. The flow's final report and GDS merge finish the
run. Sign-off is ``signoff/hif_spares.toml``.

=====  =========================================================================
run    what it showed
=====  =========================================================================
sp1    Every cluster took two flops on the nearest ungated leaf. For the
       clusters at the west end of both strips, in the channel at x = 141 um
       and at the east ends, the nearest sink of any clock leaf lay 32 to
       134 um away, so those flops would have pulled long branches off the
       leaves. A cluster now takes a flop of a clock only where that clock's
       leaf sinks lie within 30 um. Not signed off.
sp2    The population of the spare cells page: 34 clusters, 585 cells, 50
       flops in 25 clusters. Whole sign-off: every check passed but record,
       which needs the level's first run with ``--record``. The project's
       floorplan check failed on the 50 spare flops, which no chain takes.
       It now passes an unused spare flop (D, SE and SI tied, QN open) and
       still fails any other flop that no chain takes (seen on a copy of the
       DEF with one spare's D moved onto a logic net). Signed off again
       with ``--record`` on the same layout: SIGNOFF PASS with 29 checks
       (runs/sp2_signoff_report.txt).
sp3    The tie nets and clock leaves routed with every other wire held, as
       release 1.2's change is (flow/eco_held_route.tcl). The router stopped:
       ten pins of spare cells (AO22, INV and NAND2 inputs in cluster
       arbiter_0 and others) had no access point, because release
       wires on M1 and M2 ran over the fill cells that the spares replaced.
       Those wires must move, so the level keeps run sp2's incremental
       routing. Not signed off.
=====  =========================================================================

Run sp2
-------

Cells added, from the ECO's report (build/flow/spares/reports, eco_spares.rpt)::

    clusters 34
    fill cells removed 681
    cells_added 585
    nets_rerouted 89

The script routes 89 nets again: the 59 new tie-low nets and the 30 clock
leaves (``clknet_leaf_*_clk`` and ``_pclk``) that took a spare flop. The
frozen check of sign-off counts 160 rerouted nets and 551 added cells (the
34 tie-high spares, whose only pin is open, are not in the netlist that it
reads), with none removed, moved or resized and only the spare flops as new
clock sinks. The 71 nets beyond the script's 89 are neighbours whose wires
ran over the new cells' pins: 65 signal nets, 4 nets of the scan-enable
tree, one clock leaf without a spare (``clknet_leaf_46_clk``) and one output
net (``tx_data[178]``). Their connections are unchanged, and run sp3 showed
that the spares' pins can't be reached while those wires stay.

Before and after, from the sign-off of run e6 and of run sp2 (power at TT on
the workload, IR drop static) and from ``make leakage-report`` (standard
cells at SS, the flow's slow corner, default activity; the SRAM models'
3.21 mW of leakage is an estimate and unchanged):

===========================  ==============  ==============
figure                       release 1.1     hif_spares
===========================  ==============  ==============
setup, worst (SS)            +27.5 ps        +27.5 ps
hold, worst (FF)             +6.43 ps        +6.45 ps
clock slew, worst (TT)       27.0 ps         30.5 ps
port skew, clk (SS)          21.42 ps        21.47 ps
IR drop VDD / VSS / VDD_SNS  2.49 / 2.07 /   2.49 / 2.07 /
                             0.29 %          0.29 %
sensor supply                12.64 mV        12.65 mV
power                        163.8 mW        163.9 mW
leakage, cells (SS)          1.0984 mW       1.1032 mW
leakage, cells (FF)          68.2 uW         68.5 uW
cell area                    11,572 um²      11,636 um²
cells at synthesis           50,982          50,982
scan chains                  832 to 834      832 to 834
===========================  ==============  ==============

The project's checks on the layout of run sp2 pass: scan shift through all
20 chains, the four-state reset check, the Vt mix with the spares counted,
the floorplan and scan targets (with the 50 unused spare flops noted), the
clock trees, the sensor supply, the hand-off constraints read back and the
test top. The picture sp2_spares.png shows the clusters over the floorplan.
