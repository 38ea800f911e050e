Runs route8, r2 and r3: the open items of the first pass, and RTL freeze
========================================================================

The first full pass (run r1) ended with IR drop, one DRC rule, one hold
endpoint, the crossing list and the run record open. Three runs closed them.
Each went from the netlist to GDS and through the whole sign-off in ``func``
and ``shift`` at SS, TT and FF.

Route8: power grid and routed repair
------------------------------------

In r1 the worst VDD drop sat at the window memories beside the sensor
column, whose middle VDD bumps feed ``VDD_SNS``. The core cells there drew
VDD along M8 from the bump columns 80 um away::

    fail drop/VDD: 6.03 % (at most 3), 42.2 mV at the window memories

We gave VDD two M8 straps for every VSS strap and made the M5 straps twice
as dense and 0.216 um wide. The M9 bump pads were kept to their strap's
width (M9.W.5), and a timing repair on the extracted routed wires was added
after detailed routing with a hold margin of 5 ps. Route8 then passed every
layout, timing and deck check. Only the crossings and the record stayed open.

R2: the reset selection
-----------------------

The crossings check found the raw ``rst_n`` reaching 1,542 ``clk``
registers in function mode::

    fail unlisted/func: 1689 crossings with no [[crossing]] entry:
    rst_n (asynchronous) to u_window.tag_room (clk) and 16 more

Synthesis had mapped the synchronizer's scan bypass
(``test_mode ? !reset_n : !second_stage_n``) into one OA222 with a redundant
consensus term, ``(!reset_n | !second_stage_n)``. With ``test_mode`` held
low the function does not depend on the pin, but the pin still has a
structural path to every register. The selection is now an AO22 and an
inverter instantiated from the kit inside ``hif_reset_sync``, so
``test_mode`` blocks the pin at a gate input. This was the last RTL change.
The netlist lost 514 cells with it. The crossing entries (two resets, three
request and three acknowledge synchronizers, the status levels, and the
bundles qualified by them) then passed, and r2 gave SIGNOFF PASS on the
outline of run p3.

R3: the frozen outline
----------------------

At 46 % starting utilization the frozen netlist (50,014 cells, 8,362 um² of
cells) gives a die of 519.4 x 131.8 um, 1.7 um wider and 0.3 um taller than
the outline of run p3. On that die the clock tree builder put an inverter
pair at the root of ``clk``, and the SRAM clock script stopped because it
looked for a buffer-only path back to the port. It now accepts inverters on
that path when their number is even. R3 gave SIGNOFF PASS::

    SIGNOFF PASS hif: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The project's own checks pass on r3's final layout: the sensor supply
(2.02 mV ``VDD_SNS`` drop plus 10.54 mV VSS rise, 12.56 mV against 14 mV),
the scan shift (20 of 20 chains of 828 to 829 flops), the four-state reset
check (8 of 8 control outputs known), the Vt mix (2.3 % SLVT), the floorplan
and scan targets on the routed DEF (0 misses), and the clock tree report.

Figures
-------

Timing is the sign-off command's, over both modes. IR drop, power and every
path through an SRAM rest on the abstract SRAM models and are estimates.

==========================  =============  =============  =============  =============
figure                      r1             route8         r2             r3
==========================  =============  =============  =============  =============
RTL commit                  0d39940        0d39940        36179d8        36179d8
die (um)                    517.7 x 131.5  517.7 x 131.5  517.7 x 131.5  519.4 x 131.8
synthesized cells           50,528         50,528         50,014         50,014
setup WNS at SS (ps)        +30.6          +8.1           +114.1         +25.8
hold WNS at FF (ps)         -6.4           +9.2           +4.7           +9.5
VDD drop                    6.03 %         2.42 %         2.42 %         2.47 %
VSS rise                    3.30 %         2.09 %         2.07 %         2.09 %
sensor sum (mV)             --             12.47          12.45          12.56
DRC markers judged          20             0              0              0
unlisted crossings          1,689          1,689          0              0
power at TT, workload (mW)  162.6          163.0          161.8          163.1
placed utilization          --             51.1 %         50.7 %         50.8 %
verdict                     FAIL           FAIL           PASS           PASS
==========================  =============  =============  =============  =============

Not checked here: the chip top's own IR drop, which adds to the block's, and
the timing model and abstract against a top. Two mutants survive the
testbench. Mutant 21 releases an interrupt from its pending bit one cycle
later, and mutant 98 reloads the table word in every cycle. Neither changes
what the ports show under the interface specification (see the
specification, section Verification).
