Runs e1 to e6: the function-mask ECO
====================================

Release 1.1 adds FMASK (0x00C) to release 1.0's routed database by script,
``flow/eco_function_mask.tcl``, run by ``make eco-layout``. The script
starts from the main run's ``6_final.odb`` and reads release 1.0's sign-off
parasitics for its starting slack. It finds every connection point by
register, port or instance name, adds the new cells by odb, joins the new
flops to the scan chains, places only the new cells with every start cell
locked, destroys the wires of the nets whose pins changed and routes them
again incrementally, then refills and reconnects the supplies. The flow's
final report and GDS merge finish the run. Runs e1 to e4 decided the
script, e5 the placement of the new flops and e6 is the layout of release
1.1.

=====  =========================================================================
run    what it showed
=====  =========================================================================
e1     The netlist written from the ECO could not be read: the script gave a
       cell and a net one name (``eco_deferred_mask_masked_1``), which a
       netlist can't hold. rtl, structure, crossings and equiv ended in an
       error. Nets now take a suffix of their own.
e2     Every stitched chain ends on a ``clk`` flop, and the pclk bundle flag
       was put behind a lockup latch at the nearest chain end (chain 7,
       441 um away). crossings failed: ``scan_out[7]`` took a pclk source in
       function mode. Hold at FF missed by 24.4 ps at the bundle flag, from
       ``apb_paddr[3]`` through the decode with the port's minimum input
       delay. The frozen exceptions named the flops without the suffix that
       the check prints.
e3     The bundle flag follows the nearest chained pclk flop, six buffers
       delay its decode and the exceptions match. frozen, placement,
       structure, crossings, routing, slack, equiv and rtl pass.
e4     The RTL patch with the review's fixes G1 and G2 (request lowered and
       search settled by an FMASK write), eleven more gates. The whole
       sign-off passed 29 checks (rebuilt and record could not pass before
       the views and the record were committed), but the bundle flag sat
       125 um from its clock leaf, pulled by its decode at the APB pins, and
       its clock pin slew was 40.5 ps at TT against release 1.0's 27.0 ps.
e5     New flops start among the sinks of their clock leaf: slew 27.0 ps.
       The whole sign-off gave SIGNOFF PASS, but with the bundle flag now
       beside the core flag, shift mode held their path by 0.3 ps at FF,
       below the 6 ps that release 1.0 keeps.
e6     Three buffers after the core flag's inverter. Whole sign-off with
       ``--record``: SIGNOFF PASS with 30 checks, among them frozen, equiv, rtl, rebuilt (the nine committed views) and goals.
=====  =========================================================================

Run e6
------

The verdict lines are in e6_signoff_report.txt, the ECO script's report in
e6_eco_report.txt and the picture of the added cells over the rerouted wires
in e6_eco.png::

    PASS  rebuilt      9 of 9 items passed, 12 s
    PASS  slack        45 of 45 items passed, 253 s
    PASS  frozen       7 of 7 items passed, 307 s
    PASS  lvs          7 of 7 items passed, 474 s
    PASS  equiv        6 of 6 items passed, 625 s
    PASS  rtl          6 of 6 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 926 s
    PASS  drc          3 of 3 items passed, 944 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hif_fmask: 30 passed; not applicable: antenna, levels, faults, record

The script adds 86 cells and routes 158 nets again;
the sign-off command counts 165 nets whose wires differ from the
start, since the router also moved neighbouring wires. No start cell was
removed, resized or moved. The added cells are:

- three flops: ``u_regs.table_fmask_bundle`` (pclk, the bundle flag),
  ``u_regs.tbl_fmask`` (clk, the core flag) and
  ``u_completion.function_mask``
- the address decode and remap of ``apb_paddr`` (eight cells) and six hold
  buffers on the bundle flag's decode
- the core flag's inverter and three hold buffers
- the function mask's write enable, next state and reset (five cells)
- the masked release terms of the head and the deferred slot and the
  search gate (three cells), the search event (two) and the request
  lowering (nine)
- the read select (32 cells, an inverter pair and a buffer)
- 11 buffers that the slew repair put on the long new scan nets

The clk flops join the ends of chain 15 (the core flag, 323 um from the
last flop, then the function mask), and the bundle flag follows
``u_regs.apb_prdata[7]`` in chain 19: a pclk flop at a chain end would give
``scan_out`` a pclk source (run e2). The chains hold 832 to 834 flops.

=====================================  ====================  ====================
figure                                 release 1.0 (r5)      release 1.1 (e6)
=====================================  ====================  ====================
setup, worst, SS                       +27.5 ps              +27.5 ps
hold, worst, FF                        +6.5 ps               +6.4 ps
IR drop VDD, VSS, VDD_SNS              2.49, 2.07, 0.29 %    2.49, 2.07, 0.29 %
sensor supply                          12.64 of 14 mV        12.64 of 14 mV
power, workload, TT                    163.8 mW              163.8 mW
cells, synthesis                       50,938                50,982
cells placed (fill and taps aside)     71,596                71,682
cell area routed                       11,564 um²            11,572 um²
clock slew at registers, TT            27.0 ps               27.0 ps
port register skew, SS                 21.4 ps               21.4 ps
scan chains                            832 to 833 flops      832 to 834 flops
coverage, lines and branches           99.7, 99.1 %          99.7, 99.1 %
mutants caught, all and control        29 of 30, 19 of 20    29 of 30, 19 of 20
=====================================  ====================  ====================

Setup is unchanged, since no new cell lies on a path near the worst, and
the worst hold is still the release's path into an SRAM's write data. The
power, IR drop and hold figures that involve the SRAMs rest on their
abstract models and are estimates.

The project's own checks on the ECO's layout all pass: scan shift through
all 20 chains, the four-state reset check, the Vt mix (3.8 % SLVT), the
floorplan and scan targets, the clock trees (26.9 ps slew at TT), the
sensor supply, the hand-off constraints read back, the test top (models
within 3 ps of the netlist) and the project's equivalence proof against the
patched RTL (equivalent, 19 s).

The patches
-----------

``make eco-sources`` applies the three patches with no fuzz to a fresh copy
of ``rtl/``, ``tb/`` and ``model/``. Seen failing on a bad input: with one
line of ``rtl/hif_regs.sv`` changed in a scratch clone, it stopped with
"Hunk #2 FAILED at 50" and "eco/function_mask_rtl.patch does not apply to
the release sources", and left ``build/eco/src`` as it was.

The testbench checks that the patches add were each seen to fail on
deliberately wrong RTL that is not kept: the FMASK sweep on the RTL
without the request lowering (review G1) and without the search event (G2),
and the directed cases of the model's M6 to M11 and the review's G3 and G4
on wrong variants of the withdrawal, the pending bits, the search gate, the
initialisation wait and the reset of FMASK. One check of case M11, the
count of TLPs sent after FMASK was set and cleared alone, cannot fail,
because the scoreboard reports such a TLP as unexpected first. It stays in,
listed as a weakness, and the case's other checks and the scoreboard catch
a design that sends there. The G4 case, an FMASK write at each ``pclk``
offset after ``rst_n`` rises, passes only if both outcomes occur, and only
offset 0 ended with PSLVERR on the design; a one-cycle shift of the reset
crossing would leave it without that outcome.
