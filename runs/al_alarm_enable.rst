Runs al1 to al3: the sensor alarm enable in metal
=================================================

Release 1.2 is ``hif_spares`` (run sp2) with SENSOR_CTRL[1], the alarm
output enable, made from spare cells and new metal alone.
``flow/eco_alarm_enable.tcl``, run by ``make alarm-layout``, finds every
connection point by register, port or instance name and every spare by its
name and its tied inputs, rewires them, and writes the rewired layout as DEF
with the wires of each net whose pins changed removed. ``make held-route``
then reads that DEF into a scratch database, makes every other net's wires
special wires of that net, routes the listed nets on M2 to M5, splices
their wires into the rewired DEF and reads it back for the flow's final
report and GDS merge. Sign-off is ``signoff/hif_alarm_enable.toml``, whose
frozen table keeps the cells, fill, clock tree, pins and every wire and via
from V5 up.

=====  =========================================================================
run    what it showed
=====  =========================================================================
al1    Nets that only gained a pin kept their wires, held as special wires,
       and the router joined each new pin to the nearest existing load. It
       stopped on a load pin (``_057159_/A2``) whose every access point its
       own held wire covered. Every net whose pins change is
       now routed anew on M2 to M5, and where a signal has copies the script
       takes one whose wires lie below M6.
al2    The first whole layout: 17 spares, 34 nets routed, the word decode in
       the register block fed from the address buffers 190 um away, and
       ``apb_pwdata[1]`` taken from its port net, the only copy below M6.
       frozen and equiv passed. electrical failed: 0.46 ns of slew at SS on
       the decode's inputs from release 1.1's NOR3 decode gates (limit
       0.32), and ``port_buffers`` found the port feeding logic. The project's
       equivalence step ended without an answer (600 s, and 1500 s with the
       resets named). Review findings H2 and H11 were not yet in.
al3    The word decode sits beside the address buffers (cluster
       ``grid_south_12``) and a spare buffer carries it to the read data, a
       spare buffer beside the port's own takes ``apb_pwdata[1]``, the port
       takes the enable's write mux ahead of the reset's OR (H2), and the
       enable flop joins chain 19 after ``u_regs.clear_hide[1]`` on its own
       clock leaf (H11). 21 spares and 42 nets. Every physical check of
       sign-off passes. The equivalence step names the spare flop that holds
       ``u_regs.alarm_enable`` in its hints and proves the layout equal to
       the patched RTL in 13 s. The whole sign-off with ``--record`` on this layout and
       the patched testbench gives SIGNOFF PASS with 30 checks, the nine
       rebuilt views among them (runs/al3_signoff_report.txt).
=====  =========================================================================

Run al3
-------

Spares used, from the ECO's report (build/flow/alarm/reports,
eco_alarm_enable.rpt), and the sign-off's frozen check::

    register u_regs.alarm_enable spare_regs_1_flop_pclk_1
    scan: spare_regs_1_flop_pclk_1 follows u_regs.clear_hide\[1\]$_SDFFE_PP0P_ on clknet_leaf_11_pclk, 0.7 um away
    spares_used 21
    nets_routed 42
    held nets 74924, held shapes 1668895

    PASS  frozen       16 of 16 items passed
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42
          base_layers 0 changes; V5, M6, V6, M7, V7, M8, V8, M9, V9 0 changes

The 21 spares are the enable flop, one NAND2, three inverters, the AO22
and a NOR2 for the enable's write mux and next state, two inverters and
a NOR2 for the port's gate (clusters ``regs_1`` and ``regs_2``), three
NAND2, three NOR2, an inverter and a buffer for the word decode
(``grid_south_12``), a NAND2 and the OA22 for the read select
(``regs_1``), and a buffer on ``apb_pwdata[1]`` (``grid_north_12``). The 42
routed nets are the 21 new nets between spares, the 5 tie nets that the
used spares left, and 16 nets that gained or lost a pin. No other net's
wires changed. The antenna check of the spliced layout finds no violation,
so no repair by layer change was needed. The changed layers are M2 to M5 and the vias V1 to V4: over
the 42 nets, M2 went from 58 to 150 um, M3 from 57 to 226 um, M4 from 65 to
329 um and M5 from 61 to 187 um (from the DEFs of runs sp2 and al3).

Before and after, from the sign-off of run sp2 and of run al3 and from
``make leakage-report`` (standard cells at SS, default activity):

===========================  ==============  ==============
figure                       hif_spares      release 1.2
===========================  ==============  ==============
setup, worst (SS)            +27.5 ps        +27.5 ps
hold, worst (FF)             +6.45 ps        +6.45 ps
clock slew, worst (TT)       30.5 ps         30.5 ps
port skew, clk (SS)          21.47 ps        21.47 ps
IR drop VDD / VSS / VDD_SNS  2.49 / 2.07 /   2.49 / 2.07 /
                             0.29 %          0.29 %
sensor supply                12.65 mV        12.65 mV
power                        163.9 mW        163.9 mW
leakage, cells (SS)          1.1032 mW       1.1032 mW
cell area                    11,636 um²      11,636 um²
cells at synthesis           50,982          50,874
scan chains                  832 to 834      832 to 834
===========================  ==============  ==============

The layout's cells are those of run sp2. The synthesis of the patched RTL,
which is the sign-off's reference, has 108 fewer cells than release 1.1's,
because the synthesis tool maps the changed register unit anew. The
project's checks on the layout pass: scan shift through all 20 chains
(chain 19 now 834 flops), the four-state reset check, the Vt mix, the
floorplan and scan targets (49 unused spare flops), the clock trees, the
sensor supply, the hand-off constraints read back, the test top, the check
that ``sensor_alarm`` is a ``pclk`` register output and the project's own
equivalence proof. The picture al3_alarm_enable.png shows the used spares
over the routed nets' wires.
