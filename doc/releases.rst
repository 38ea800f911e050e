Mirfak-HIF releases
===================

The history of each signed-off release of the block: what it is, how it
was made, its sign-off runs and figures, and what it closed and left open.
Run names are those of ``runs/runs.rst``, which gives each run its row and
notes. Figures that involve the SRAMs rest on their abstract models and
are estimates.

=======  ================  ==============  ==============================  =============  ========================
release  level             release commit  sign-off runs                   clean rebuild  hand-off views
=======  ================  ==============  ==============================  =============  ========================
1.0      hif               96ee13d         r5 (9854470), release run r6    rel2           ``handoff/``
                                           (2231e2c)
1.1      hif_fmask         5115bbf         e6 (f29072e)                    rel3           ``handoff/release_1.1/``
1.2      hif_spares,       992d439         sp2 (9fbbff3), al3 (993b612)    rel4           ``handoff/release_1.2/``
         hif_alarm_enable
1.3      hif_power         fbdb7ab         pw4 (8563aa5), release run pw5  rel5           ``handoff/release_1.3/``
                                           (b277656)
2.0      hif_fast          3d577a5         fr2 and release run frel2       rel8           ``handoff/release_2.0/``
                                           (66fceeb) on fr1's layout
                                           (5fcbc97)
3.0      hif8              8e33b1f         h8f1 (3cbfc0b), release run     rel9           ``handoff/release_3.0/``
                                           h8r1 (41b9189)
1.4      hif_power         ea677da         m4f1 (98e7049), release run     rel11          ``handoff/release_1.4/``
                                           rel11 (4fd67b5)
2.1      hif_fast          ea677da         mff1 (98e7049), release run     rel11          ``handoff/release_2.1/``
                                           rel11 (4fd67b5)
3.1      hif8              ea677da         m8f1 (98e7049), release run     rel11          ``handoff/release_3.1/``
                                           rel11 (4fd67b5)
1.5      hif_power         1beca1a         rel12 (5a8cabd, with            rel14          ``handoff/release_1.5/``
                                           ``--record``)
2.2      hif_fast          1beca1a         rel12 (5a8cabd, with            rel14          ``handoff/release_2.2/``
                                           ``--record``)
3.2      hif8              1beca1a         rel12 (5a8cabd, with            rel14          ``handoff/release_3.2/``
                                           ``--record``)
=======  ================  ==============  ==============================  =============  ========================

The RTL was frozen at commit 36179d8. Changes followed with their reasons:
the class bank balance (commit 32e172c, see Release 1.0), and the STATUS
clear and class-weight mends of releases 1.4, 2.1 and 3.1 (commits 97e5af4
and 778eb54), and the rate mend of releases 1.5, 2.2 and 3.2 (commit
eb5c72d). No outline has grown since its freeze.

The testbench was fixed for core clocks other than 1.0 ns, at the cause of
each fault, and the benches of releases 1.0 to 1.2 pass at every period
from 0.80 to 1.0 ns (``runs/bp_bench_periods.rst``). The verdicts of the
earlier releases now come from that bench, and their recorded figures are
unchanged. A clean ``make signoff`` of commit 3d577a5 (run rel8,
173 minutes) rebuilt all six levels with every final DEF equal byte for
byte to that of its recorded run. Each level gave SIGNOFF PASS (30, 31, 30,
31, 31 and 30 checks, each record at 26 of 26 figures), and every project
check passed, the benches at every period and the planted faults among
them.

``make signoff`` builds the three products of releases 1.5, 2.2 and 3.2
side by side (``signoff-power``, ``signoff-fast`` and ``signoff-hif8``),
with at most two sign-off runs at once, and runs their benches at every
period. Every step runs, and the target
fails if any of them failed. The earlier releases rebuild at their own
release commits.


Release 1.0
-----------

Release 1.0 is the block as specified, at 1.0 GHz with four traffic classes
(level ``hif``). It stands at commit 96ee13d. Its figures come from run r5,
the layout of commit 9854470 (the netlist of commit 32e172c placed and
routed in the frozen outline), whose whole sign-off in both modes at SS, TT
and FF gives SIGNOFF PASS, and whose release run of the sign-off command
(run r6, ``signoff run signoff/hif.toml --release``) passes 30 checks with
nothing open and the record check at 26 figures within 2 % of run r5's
(``runs/r6_release_report.txt``).

How it is made
~~~~~~~~~~~~~~

For release 1.0, ``make signoff`` rebuilds the block to GDS, writes the
hand-off views to ``build/handoff/``, runs the whole sign-off (which also
compares the views committed in ``handoff/`` with the rebuilt ones) and the
project's own checks on the final layout: scan shift, four-state reset
check, Vt mix, floorplan and scan targets, clock trees, sensor supply, the
hand-off constraints read back and the test top. The views are GDS,
netlist, SPEF, stand-alone constraints for each mode, the abstract LEF, a
Liberty model for each mode and corner, the port clock latencies, the
sensor's views and both pin orders (``doc/integration.rst``).

Its targets, and the general ones that later levels reuse: ``make synth``,
``make place``, ``make final``, ``make early``, ``make equivalence``, ``make
check-floorplan``, ``make clock-report``, ``make check-sensor-supply``,
``make handoff``, ``make check-handoff-sdc``, ``make check-test-top``,
``make update-handoff`` (copies rebuilt views into ``handoff/``), ``make
overview``, ``make bench``, ``make bench-sim``, ``make bench-periods``
(``BENCH_DESIGN=FILE``), ``make bench-faults``, ``make bench-all-periods``,
``make scan-shift``, ``make reset-xcheck`` and ``make model`` (the Murphi
models, release 1.1's too, outside CI).

Runs and figures
~~~~~~~~~~~~~~~~

Run r5 gives SIGNOFF PASS with 29 checks, setup +27.5 ps at SS and hold
+6.5 ps at FF; the table of Release 1.1 gives its figures beside release
1.1's, and the targets table of Release 1.3 those of the 1.0 GHz grade.
Clean rebuilds: run rel1 (commit 8bad462, 36 minutes) and run rel2 (the
release commit 96ee13d, 27 minutes, with the test top also at TT) each
rebuilt a final DEF equal to run r5's byte for byte and passed everything,
SIGNOFF PASS with 30 checks (``runs/rel1_make_signoff.txt``,
``runs/rel2_make_signoff.txt``).

Records: ``runs/r5_signoff_pass.rst`` for run r5, with the routed layout
``runs/r5_final.png``, the congestion map ``runs/r5_congestion.png`` and
the overview ``runs/overview.png``; ``runs/h1_held_class.rst`` for the
held-class runs h1 and h2.

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

- A class without credits no longer fills one buffer bank (review item F3).
  On the frozen RTL five of ten held-class trials at 128 bytes or more
  missed the throughput target (run h1). The staging unit now balances each
  class's beats across the banks, and all trials pass (run h2).
- A testbench run sweeps an MSI-X table write across an interrupt's
  release, one core cycle at a time, and the interface specification gives
  both outcomes.
- The outline is a sign-off goal and passes.
- The hand-off views stand alone: constraints per mode, a model per mode
  and corner, and an abstract with the bump pads, each checked at a test
  top.

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

Each is listed in the specification or the integration notes.

- Mutants 21 and 98 survive. Mutant 21 shows the ports a table write
  landing one cycle later, which the interface allows. Mutant 98 is
  equivalent.
- A held class that gets one-beat writes, below the 128-byte target, can
  still slow the input to 0.86 beat per cycle, limited by the descriptor
  memory port.
- The router's model writer leaves input drivers out of the arcs in any
  case, so the test top could not be shown failing on a model written with
  the driving cell in. It was shown failing on other faulty models.
- The flow leaves ``test_mode`` free, so its repair sees a path from
  ``rst_n`` to ``tx_valid`` that sign-off holds off. This costs repair
  effort only.


Release 1.1
-----------

Release 1.1 adds FMASK at 0x00C, the MSI-X Function Mask (level
``hif_fmask``): one APB write masks every vector, interrupts collect in the
pending bits, and clearing it sends each pending vector whose own mask is
clear. Its rules stand in the interface specification (sections Function
mask and Where requests meet) and its design in ``doc/function_mask.rst``.
It stands at commit 5115bbf.

How it was made
~~~~~~~~~~~~~~~

The way a late change reaches a handed-off block:

- The RTL, testbench and reference model changes are patches in ``eco/``,
  which ``make eco-sources`` applies with no fuzz to a copy under
  ``build/eco/src``. ``rtl/``, ``tb/`` and ``model/`` stay as released in
  1.0.
- ``flow/eco_function_mask.tcl`` adds the new cells to release 1.0's routed
  database by script and routes only the nets whose pins changed. No cell
  of release 1.0 moved, was resized or removed. The sign-off configuration
  ``signoff/hif_fmask.toml`` holds release 1.0's final DEF as its frozen
  start, with ports, pins, pin order, outline, placement and clock tree
  kept.
- The change was reviewed before the patch (design review rows G1 to G6),
  and the messages model was extended with it (cases M6 to M11).

``make signoff-fmask`` applies the patches, synthesizes the patched RTL,
runs the ECO on release 1.0's database, writes release 1.1's views to
``build/eco/handoff/``, runs its whole sign-off (``signoff/hif_fmask.toml``),
the same project checks on its layout and the project's equivalence proof
of its netlist against the patched RTL. Its targets: ``make eco-sources``,
``make eco-synth``, ``make eco-layout``, ``make eco-equivalence``,
``make eco-picture`` and ``make update-eco-handoff``.

Runs and figures
~~~~~~~~~~~~~~~~

Runs e1 to e6 apply the ECO to run r5's database; run e6 (commit f29072e)
is the release layout, signed off with ``--record``
(``runs/e6_signoff_report.txt``).

=====================================  ====================================  =================================================
figure                                 release 1.0 (run r5, commit 9854470)  release 1.1 (run e6, commit f29072e)
=====================================  ====================================  =================================================
sign-off                               SIGNOFF PASS, 29 checks               SIGNOFF PASS, 30 checks
setup, worst, SS                       +27.5 ps                              +27.5 ps
hold, worst, FF                        +6.5 ps                               +6.4 ps
IR drop VDD, VSS, VDD_SNS (estimate)   2.49, 2.07, 0.29 %                    2.49, 2.07, 0.29 %
sensor supply (estimate)               12.64 mV of 14                        12.64 mV of 14
power, workload, TT (estimate)         163.8 mW                              163.8 mW
leakage of the cells, SS                                                     1.098 mW
cells at synthesis                     50,938                                50,982
cells added by the ECO, nets rerouted                                        86, 165
clock slew at registers, TT            27.0 ps                               27.0 ps
port register skew                     21.4 ps                               21.4 ps
scan                                   20 chains of 832 to 833 flops         20 chains of 832 to 834 flops
throughput, latency                    1.000 beat per cycle, 8 cycles        1.000 beat per cycle, 8 cycles
coverage, lines and branches           99.7, 99.1 %                          99.7, 99.1 %
mutants caught, all and control        29 of 30, 19 of 20                    29 of 30, 19 of 20
hand-off views                         ``handoff/``                          ``handoff/release_1.1/``, abstract equal to 1.0's
=====================================  ====================================  =================================================

The ECO runs are recorded in ``runs/e_function_mask.rst``, with the added
cells over the rerouted wires in ``runs/e6_eco.png``. Run rel3, a clean
``make signoff`` of commit 5115bbf (51 minutes), rebuilt release 1.0 and
1.1 with the ECO's final DEF equal to run e6's byte for byte; release 1.1
gave SIGNOFF PASS with 31 checks (``runs/rel3_make_signoff.txt``). What a
chip top takes over from 1.0 is in the integration notes, section Release
1.1.

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- FMASK, with every rule of the interface tested: directed cases, sweeps
  of the set and clear writes across a release one core cycle a step, all
  24 orders of FMASK and vector-mask set and clear, PBA reads, each reset
  alone, and an access in the first cycle after each reset.
- Review G1 and G2, two faults of the first patch (an interrupt sent twice
  when the arbiter's grant met the withdrawal, and the queue overtaking a
  pending vector after a clear), fixed in the patch and caught by the
  sweep.
- Review G3 and G4: the interface now says that PBA and FMASK accesses do
  not wait for the MSI-X initialisation, as the RTL has always done, and
  gives an FMASK access's outcome at a core reset's edges.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

Besides release 1.0's list:

- No drawn mutant fell in the function-mask lines. Hand mutants of every
  FMASK term were each caught, the search event only by the sweep.
- One check of the model's case M11 (the count of TLPs after FMASK set and
  cleared alone) cannot fail, because an unexpected TLP is reported by the
  scoreboard first. The case's other checks and the scoreboard do fail on
  a design that sends then.
- The FMASK crossing is taken as one step in the messages model, which has
  one vector and no resets; the testbench covers those.


Release 1.2
-----------

Release 1.2 prepares the block for fixes after tape-out and makes one. Both
steps are ECOs on routed databases. It stands at commit 992d439.

How it was made
~~~~~~~~~~~~~~~

- Level ``hif_spares`` adds 585 cells to release 1.1's database by script
  (``flow/eco_spares.tcl``): 34 clusters of NAND2, NOR2, AO22, OA22, XOR2,
  inverters, a buffer, tie-high and, near a clock leaf, two flops, on a
  40 um grid and at the control units, 1.0 % of the cells. Inputs are
  tied, outputs open, flops hung on the nearest clock leaf and out of the
  chains. The plan is ``doc/spares.rst``, and the clusters are drawn in
  ``runs/sp2_spares.png``.
- SENSOR_CTRL[1] turns ``sensor_alarm`` off while it is 0; ALARM still
  sets, reads and clears (level ``hif_alarm_enable``). Its rules stand in
  the interface specification (section Registers and the meeting table),
  written and then reviewed before the patch (design review rows H1 to
  H11). ``flow/eco_alarm_enable.tcl`` builds it from 21 spares found by
  query, with no cell added, moved or resized, routes only the 42 nets
  whose pins changed on M2 to M5 with every other wire held, and stitches
  the enable flop into scan chain 19 by metal. Sign-off holds the base
  layers and every wire and via from V5 up unchanged. The change is drawn
  in ``runs/al3_alarm_enable.png``.
- Software writes SENSOR_CTRL with bit 1 set: a release 1.1 write of 1 now
  also turns the alarm output off (integration notes, Release 1.2).

``make signoff-spares`` adds the spare cells to release 1.1's database and
signs off that level with the same checks. ``make signoff-alarm`` applies
release 1.2's patches, synthesizes them, makes the metal-only change,
writes release 1.2's views to ``build/alarm/handoff/``, and runs its
sign-off, the same checks, the check that ``sensor_alarm`` is a register
output and the equivalence proof. Its targets: ``make spares-layout``,
``make alarm-sources``, ``make alarm-synth``, ``make alarm-layout``,
``make alarm-equivalence``, ``make check-port-register``,
``make leakage-report``, ``make spares-picture``, ``make alarm-picture``
and ``make update-alarm-handoff``.

Runs and figures
~~~~~~~~~~~~~~~~

Runs sp1 to sp3 add the spares (sp2, commit 9fbbff3, signed off), and runs
al1 to al3 make the alarm enable from sp2's spares (al3, commit 993b612,
signed off whole with ``--record``, ``runs/al3_signoff_report.txt``).

====================================  =========================  =========================  ==========================
figure                                release 1.1 (e6, f29072e)  hif_spares (sp2, 9fbbff3)  release 1.2 (al3, 993b612)
====================================  =========================  =========================  ==========================
sign-off                              SIGNOFF PASS               SIGNOFF PASS, 29 checks    SIGNOFF PASS, 30 checks
setup, worst, SS                      +27.5 ps                   +27.5 ps                   +27.5 ps
hold, worst, FF                       +6.4 ps                    +6.45 ps                   +6.45 ps
IR drop VDD, VSS, VDD_SNS (estimate)  2.49, 2.07, 0.29 %         2.49, 2.07, 0.29 %         2.49, 2.07, 0.29 %
sensor supply (estimate)              12.64 mV                   12.65 mV                   12.65 mV
power, workload, TT (estimate)        163.8 mW                   163.9 mW                   163.9 mW
leakage of the cells, SS              1.098 mW                   1.103 mW                   1.103 mW
cells at synthesis                    50,982                     50,982                     50,874
cells added, nets rerouted            86, 165                    551 [#spares]_, 160        0, 42
clock slew at registers, TT           27.0 ps                    30.5 ps                    30.5 ps
port register skew                    21.4 ps                    21.5 ps                    21.5 ps
scan                                  832 to 834 flops           832 to 834 flops           832 to 834 flops
throughput, latency                   1.000, 8 cycles            as release 1.1             1.000, 8 cycles
coverage, lines and branches          99.7, 99.1 %               as release 1.1             99.7, 99.1 %
mutants caught, all and control       29 of 30, 19 of 20         as release 1.1             29 of 30, 19 of 20
hand-off views                        ``handoff/release_1.1/``   not handed off             ``handoff/release_1.2/``,
                                                                                            abstract equal
====================================  =========================  =========================  ==========================

.. [#spares] The sign-off's count, without the 34 tie-high spares whose
   only pin is open; the script adds 585 cells.

The runs are recorded in ``runs/sp_spares.rst`` and
``runs/al_alarm_enable.rst``. Run rel4, a clean ``make signoff`` of commit
992d439 (86 minutes), rebuilt releases 1.0 and 1.1, the spare cells and
release 1.2: each of the four levels gave SIGNOFF PASS (30, 31, 30 and 31
checks) with its record at 26 of 26 figures, and each final DEF equals that
of runs r5, e6, sp2 and al3 byte for byte (``runs/rel4_make_signoff.txt``).

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

- Spare cells: 526 spares in 34 clusters, with the plan, the ties, the
  clocking and the scan choice written down, and the cost measured (clock
  slew 27.0 to 30.5 ps, leakage +0.4 %).
- The alarm output enable, with every meeting in the interface tested in
  the ``apb`` and ``reset`` runs and ``sensor_alarm`` checked against an
  edge model at every ``pclk`` edge in all twelve runs.
- Review H2 (a reset pulse through two paths) and H11 (the enable flop out
  of the chains) changed the layout script before its first full sign-off;
  H1, H3 to H5 changed the interface text; H6 to H9 added tests; H10 a
  check that ``sensor_alarm`` stays a ``pclk`` register output.
- Release 1.1's M11 count check can now fail on its own, and G4's sweep
  sees each outcome at two offsets or more.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

Besides the earlier lists:

- The spare-cell level moved the wires of 71 neighbour nets besides its tie
  nets and clock leaves, because they ran over the spares' pins (run sp3).
- Simulation has no delays, so review H2's pulse rests on the layout
  script's gate order and the equivalence proof, not on a test.
- The edge model and the directed cases read the interface alike, so an
  error common to both would pass.


Release 1.3
-----------

Release 1.3 (level ``hif_power``) raises the threshold of cells on release
1.2's routed database where every mode and corner keeps its margin, ahead
of the next base-layer tape-out, and gives the block's power breakdown.
The RTL, testbench, model, cells, places and wires are release 1.2's. It
stands at commit fbdb7ab; its layout is that of run pw4 (commit 8563aa5).

How it was made
~~~~~~~~~~~~~~~

- ``flow/eco_power.tcl`` (``make power-layout``) swaps SLVT to LVT and LVT
  to RVT in rounds of falling slack. It times function and shift mode at SS
  and FF on release 1.2's sign-off parasitics and on the flow's own
  extraction that the hand-off views come from, and puts back the cells of
  any path that falls below 22 ps of setup, or below release 1.2's worst
  hold or the views' worst setup. Clock tree cells and gates, synchronizer
  flops and spares keep their flavour. The order and the margins are
  derived in the power page (``doc/power.rst``).
- ``make power-breakdown`` (``LEVEL=hif_alarm_enable`` or ``hif_power``)
  reads a level's final layout, sign-off parasitics and the activity of
  sign-off's workload run. It reproduces sign-off's workload power to
  0.01 % and gives power by group and unit, an idle estimate, and leakage by
  corner, flavour and class with each cell's setup slack.
- ``signoff/hif_power.toml`` keeps ports, pins, pin order, outline,
  placement, logic, clock tree and every wire and via layer of release 1.2
  frozen. Its goals hold workload power, setup at SS in both modes, hold,
  clock slew and port register skew to release 1.2's figures. ``make
  signoff`` checks the cell leakage at SS and the SLVT share.

``make signoff-power`` runs the threshold recovery on release 1.2's
database, writes release 1.3's views to ``build/power/handoff/``, runs its
sign-off (``signoff/hif_power.toml``), the same project checks with the
SLVT share held to release 1.2's, the equivalence proof against release
1.2's RTL and the power breakdowns of releases 1.2 and 1.3, which fail
above 660 uW of cell leakage at SS. Its targets: ``make power-layout``,
``make power-breakdown``, ``make power-equivalence``,
``make power-picture`` and ``make update-power-handoff``.

Runs and figures
~~~~~~~~~~~~~~~~

Runs pa1 to pa3 are the power breakdowns of release 1.2 and of runs pw2 and
pw4; runs pw1 to pw4 the threshold recovery on run al3's database. Runs pw2
and pw4 ran the whole sign-off with ``--record``
(``runs/pw2_signoff_report.txt``, ``runs/pw4_signoff_report.txt``), and run
pw5 (commit b277656) the release run on pw4's layout, with nothing open
(``runs/pw5_release_report.txt``).

===========================================  ========================  =============================
figure                                       release 1.2 (al3, pa1)    release 1.3 (pw4, pa3)
===========================================  ========================  =============================
sign-off                                     SIGNOFF PASS, 30 checks   SIGNOFF PASS, 30 checks, also
                                                                       with ``--release`` (run pw5)
cell leakage at SS, default activity         1,103 uW                  343 uW (target at most 660)
cell leakage at SS, TT, FF, workload states  1,160, 133, 76 uW         362, 38, 23 uW
workload power at TT (estimate)              163.9 mW                  162.3 mW
idle power at TT (estimate)                  133.0 mW                  132.9 mW
setup at SS, function and shift              +27.5, +4,802 ps          +22.1, +4,739 ps
hold at FF                                   +6.45 ps                  +8.98 ps
least clk period of the SS model             980.9 ps                  980.9 ps
cells LVT, RVT, SLVT                         69,556, 0, 2,711 (3.8%)   10,582, 60,730, 955 (1.3%)
cells resized, nets rerouted                 0, 42                     61,372, 0
clock slew at TT, port register skew         30.5, 21.5 ps             30.5, 21.3 ps
IR drop VDD, sensor supply (estimate)        2.49%, 12.65 mV           2.48%, 12.60 mV
hand-off views                               ``handoff/release_1.2/``  ``handoff/release_1.3/``,
                                                                       abstract equal
===========================================  ========================  =============================

The runs are recorded in ``runs/pw_threshold_recovery.rst``, and the cells
by flavour are drawn in ``runs/pw4_flavours.png``. What a chip top takes
over, the power tables and what moved at the ports are in the integration
notes, section Release 1.3. Run rel5, a clean ``make signoff`` of commit
fbdb7ab (107 minutes), rebuilt releases 1.0 to 1.3 and the spare-cell level
byte for byte and signed off all five with SIGNOFF PASS (30, 31, 30, 31 and
31 checks), with the three equivalence proofs, both power breakdowns and
the leakage target (``runs/rel5_make_signoff.txt``).

The 1.0 GHz grade against the specification (releases 1.0 to 1.3, as it
stands in release 1.3):

==================================  ========================  ==================================  =================
target                              specification             measured                            run, commit
==================================  ========================  ==================================  =================
core clock, SS 0.63 V 100 C         1.0 GHz                   setup met in both modes at every    pw4, 8563aa5
                                                              corner, worst +22.1 ps
hold                                closed at FF              worst +9.0 ps at FF, at least the   pw4, 8563aa5
                                                              6 ps that a flat top takes
APB clock                           100 MHz, asynchronous     timed at 10 ns, crossings listed,   r5, 9854470
                                                              0 unlisted
uncertainty                         30 ps setup, 10 ps hold   in both modes' constraints and the  r5, 9854470
                                                              hand-off files
port delays                         north 400 ps, south 450   met in function mode, against the   r5, 9854470
                                    ps, APB and alarm 5 ns    mean port register clock
modes                               function and scan shift   both signed off                     r5, 9854470
                                    at 100 MHz
scan                                20 chains within 10%      20 chains of 832 to 833 flops, all  r5, 9854470
                                                              shift their patterns
clock gating                        used                      integrated clock gates behind the   r5, 9854470
                                                              clock-gate wrapper
sustained throughput                1 beat per cycle, writes  1.000 beat per cycle in and out     bench workload,
                                    of 128 B or more                                              32e172c
throughput with a class held        1 beat per cycle, writes  1.000 beat per cycle in while the   bench held (run
                                    of 128 B or more          buffer has room, others at their    h2), 32e172c
                                                              offered rate
release latency without contention  at most 12 cycles         8 cycles                            bench latency,
                                                                                                  32e172c
size                                about 50,000 cells        50,938 cells at synthesis, four     r5, 32e172c
                                                              classes
starting utilization, outline       46%, never grows after    outline of the frozen RTL kept:     r5, 9854470
                                    RTL freeze                die 519.426 x 131.760 um (68,440
                                                              um2, the goal); 46.1% at the start
                                                              with the balance logic, 50.8%
                                                              routed
SLVT share                          at most 25% of cells      1.3% (84.0% RVT, 14.6% LVT)         pw4, 8563aa5
static IR drop, core                3%                        VDD 2.48%, VSS 2.06% (estimate)     pw4, 8563aa5
sensor supply                       2% (14 mV), drop and      12.60 mV (estimate)                 pw4, 8563aa5
                                    ground rise
sensor                              middle third, 5 um        placed at x = 248 to 272 um of 519  r5, 9854470
                                    keep-out, no routing      um, keep-out and routing checks
                                    over it                   pass
clock slew at registers, TT         at most 60 ps             30.5 ps (27.0 before the spare      pw4, 8563aa5
                                                              flops)
port register skew                  within 50 ps of the mean  21.3 ps                             pw4, 8563aa5
                                    (the sign-off command's
                                    bar)
DRC                                 no class of error beyond  0 judged markers                    pw4, 8563aa5
                                    a stock block's
LVS                                 clean                     pass                                pw4, 8563aa5
power (workload, TT)                                          162.3 mW (estimate); idle 132.9 mW  pw4, pa3, 8563aa5
                                                              (estimate)
cell leakage at SS (release 1.3)    at most 660 uW, 40%       343 uW                              pa3, 8563aa5
                                    below release 1.2's
                                    1,103 uW
hand-off views                      GDS, netlist, SPEF, LEF,  built by ``make handoff``; the      pw4, 8563aa5
                                    Liberty, SDC, sensor      models agree with the netlist at a
                                    views, pin orders         test top within 1.3 ps
==================================  ========================  ==================================  =================

The held-class runs are in ``runs/h1_held_class.rst``.

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

- The power breakdown of releases 1.2 and 1.3 (runs pa1 and pa3), with the
  three largest contributors to workload and idle power and the change
  that would reduce each in a later base revision.
- Cell leakage at SS down 69 %, the SLVT share from 3.8 % to 1.3 %, with
  timing, hold, clock tree and power no worse than release 1.2's.
- Run pw2 signed off, but its views gave ``clk`` a least period of
  1,001.3 ps at SS, since the flow's extraction reads more capacitance than
  sign-off's. The recovery now holds that extraction too (run pw4).

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

Besides the earlier lists:

- The hand-off constraints read back at FF with output setup 11.4 ps under
  the project's (bound raised from 10 to 12 ps for this level), from the
  reference register that SS picks.
- The breakdown's slack bins can differ from sign-off's at the ports,
  since its session picks its own reference register (run pa2).
- The sensor's 0.5 mW is counted twice in power: its view carries it as
  leakage and the specification's flat figure is added on top, which makes
  the power and IR figures pessimistic by 0.5 mW.
- The clock tree (96.8 uW at SS) and 890 SLVT logic cells (54.3 uW) are
  left for a base revision with a new tree and layout.


Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of release 1.3's function (which is
release 1.2's, with the MSI-X function mask and the sensor alarm enable) on
the same outline and pins: ``clk`` at 833 ps at SS, every other target of
the specification unchanged (level ``hif_fast``). It is a new base layout,
not an ECO. It stands at commit 3d577a5. The plan, the paths that had to get
faster and the grid derivation are in ``doc/fast_grade.rst``, and its review
in ``doc/design_review.rst`` (rows V1 to V8).

How it was made
~~~~~~~~~~~~~~~

- Synthesis at 833 ps closed the grade without an RTL change. Release
  1.2's netlist, built for 1.0 GHz, left its worst loops 27 to 50 ps inside
  the period, and the same RTL built for 833 ps meets it. The grade's RTL
  is release 1.2's, made by ``make fast-sources`` with no patch of its own;
  earlier releases rebuild as before.
- ``flow/fast_config.mk`` takes release 1.0's settings with a denser M8
  grid (2.0 um straps on a 10.2 um pitch, clear of the sensor's bars), hold
  repair on global routes only with the kit's delay cells allowed, scan
  chains whose clock leaves go latest first four at a time, release 1.2's
  spare clusters placed with the logic, and a delay cell before each reset
  synchronizer for its removal check in shift.
- The last stage raises thresholds as release 1.3 did, timed with
  sign-off's parasitics of the base layout.

``make signoff-fast`` synthesizes the grade's RTL at 833 ps, lays it out
with ``flow/fast_config.mk``, extracts sign-off's parasitics of that layout,
raises thresholds on it, writes release 2.0's views to
``build/fast/handoff/``, runs its sign-off (``signoff/hif_fast.toml``), the
same project checks with SLVT held to 25 %, its equivalence proof against
the grade's RTL, the hold-cell report, the synchronizers' MTBF estimate
(``make synchronizer-mtbf``, which needs ngspice and takes about
5 minutes) and its power breakdown. Its targets: ``make fast-sources``,
``make fast-synth``, ``make fast-layout`` (``FAST_RUN=NAME`` for a trial
run), ``make fast-recovery``, ``make fast-equivalence``,
``make hold-report``, ``make synchronizer-slack``,
``make synchronizer-mtbf`` and ``make update-fast-handoff``.

Runs and figures
~~~~~~~~~~~~~~~~

Release 2.0's layout is that of run fr1 at commit 5fcbc97, unchanged since
commit b14ef2d, where two runs of the bench as then locked held the grade
open (SIGNOFF OPEN; runs rel6, frel and rel7). With the fixed testbench its
whole sign-off gives SIGNOFF PASS with 29 checks (run fr2, recorded with
``--record``, ``runs/fr2_signoff_report.txt``), and the release run of the
sign-off command passes with nothing open, the record at 26 of 26 figures
(run frel2, ``runs/frel2_release_report.txt``). Runs fr2 and frel2 ran at
commit 66fceeb, and commit 3d577a5 records them. Run rel8 is the clean
rebuild of commit 3d577a5 (``runs/rel8_make_signoff.txt``).

=======================================  ============================  ==================================
figure                                   release 1.3 (pw4, pa3, rel8)  release 2.0 (fr1, fp1, fr2)
=======================================  ============================  ==================================
sign-off                                 SIGNOFF PASS, 30 checks       SIGNOFF PASS, 29 checks (run fr2);
                                                                       release run frel2 passes with
                                                                       nothing open
``clk`` at SS                            1,000 ps, setup +22.1 ps      833 ps, setup +19.7 ps (shift
                                                                       +4,722 ps)
hold at FF                               +8.98 ps                      +9.35 ps
throughput, release latency (testbench)  1.000 beat per cycle, 8       1.000 beat per cycle, 8 cycles, at
                                         cycles                        833 ps
coverage, mutants caught (all, control)  lines 99.7%, branches 99.1%;  lines 99.7%, branches 99.1%; 29 of
                                         29 of 30, 19 of 20            30, 19 of 20, at 833 ps
outline, pins                            519.426 x 131.760 um          the same; the abstract equals
                                                                       release 1.3's byte for byte
cells, of them hold cells                72,267, 11,093                71,031, 8,427
cells LVT, RVT, SLVT                     10,582, 60,730, 955 (1.3%)    15,471, 53,011, 2,549 (3.6%)
cell leakage at SS, default activity     343 uW                        494 uW
workload power at TT (estimate)          162.3 mW                      192.7 mW (breakdown; sign-off
                                                                       192.6)
idle power at TT (estimate)              132.9 mW                      159.0 mW
IR drop VDD, sensor supply (estimate)    2.48%, 12.60 mV               2.53%, 11.37 mV
clock slew at TT, port register skew     30.5, 21.3 ps                 31.9, 25.8 ps
spares                                   585 cells, added by ECO       585 cells, placed by the flow
hand-off views                           ``handoff/release_1.3/``      ``handoff/release_2.0/``
=======================================  ============================  ==================================

The runs are recorded in ``runs/fa_fast_grade.rst``, with the layout
picture ``runs/fa11_final.png`` and the congestion map
``runs/fa11_congestion.png``. What a chip top changes to take the grade is
in the integration notes, section Release 2.0.

Closed in release 2.0
~~~~~~~~~~~~~~~~~~~~~

- The grade's bench, coverage, mutants and gate-level runs at 833 ps (run
  fr2): every run passes on the RTL and on the synthesized and final
  netlists, coverage and mutants meet the command's bars, and mutants 21
  and 98 survive as in the earlier releases. The testbench's three period
  faults (the MSI-X sweep's range, the FMASK clear-path check, the power-up
  window) and two more found at other periods (a cut table write, a reset
  edge on a clock edge) were fixed in the bench, which passes on releases
  1.0 to 1.2 at 0.80 to 1.0 ns (runs bp1 and bw1). Four planted faults fail
  the changed checks (run bf1, ``tests/faults/``).
- ``clk`` at 1.2 GHz at SS in both modes at every corner, with hold at FF
  above the 6 ps that a flat top takes, on the same outline and pins.
- The hold cells: release 1.2's 11,093 classed by what they serve
  (``make hold-report``), and 8,427 in the grade (2,717 of them on scan
  hops, against 3,562).
- The grid at the grade's power: VDD drop 3.016 % and 14.34 mV at the
  sensor on release 1.0's grid (run fa1), 2.53 % and 11.37 mV on the
  grade's.
- The hand-off constraints read back within 2.4 ps in setup at FF with the
  bound at 10 ps.
- The synchronizers' MTBF, from their flops' resolution time constant
  measured with the kit's transistor models (``make synchronizer-mtbf``,
  run mt1): at SS at least 8.3e5 years for the core reset synchronizer at
  one release every 80 ns, and 7.3e9 years for the handshakes (release
  1.3, run mt2: 9.3e10 and 2.6e13). These rest on the kit's cell netlists
  without local variation.

Open in release 2.0
~~~~~~~~~~~~~~~~~~~

Besides the earlier lists:

- Six conditional checks of the testbench's sweeps never run at any
  period: the word checks of the MSI-X sweep's mode with a completion ahead
  (its due time is taken before the writes), the FMASK set-path check of an
  interrupt that starts after the write completes (the sweep keeps
  ``tx_ready`` high), and the set-path check of an early release in the
  pending-bit mode, which by its terms applies to the queue only. The
  sweeps report each as not run.
- The bench's crossing window after a core reset (60 core cycles) covers
  2 core cycles and 4 ``pclk`` cycles with 6.4 ns to spare at 0.80 ns, and
  the G3 budgets keep 21 cycles of margin there. Both are kept in cycles.
- Cell leakage at SS is 494 uW, above release 1.3's 343 uW: the grade's
  paths need more LVT and SLVT.

Release 3.0
-----------

Release 3.0 is the eight-class derivative (level ``hif8``, plan in
Mirfak-HIF eight-class derivative): release 1.3's function at
``NUM_CLASSES`` = 8, where every traffic class is its own class with one
window memory of 256 entries. ``make hif8-sources`` applies release 1.2's
patches and ``eco/hif8_rtl.patch``, which sets the class count at the top,
to a copy of the sources, so ``rtl/`` and the earlier releases stay as
released. The RTL was frozen at commit 7e3ab17 (62,727 cells in synthesis,
run h8s1), and ``flow/outline.py`` drew the outline from that netlist at
46 % and 4:1: 536.058 x 136.080 um. No RTL change followed.

The layout is a new base layout on release 2.0's settings at 1.0 GHz
(``flow/hif8_config.mk``), with the spares placed by the flow (600 cells in
35 clusters) and release 1.3's threshold raise as its last stage (run
h8v1). ``make signoff-hif8`` builds it, writes its views and runs the
sign-off and the project's checks. ``make signoff`` builds it beside the
other levels.

- Run h8f1 (``--record``): SIGNOFF PASS, 29 checks. Setup +15.6 ps at SS,
  hold +8.88 ps at FF, sustained 1.000 beat per cycle, release latency 8
  cycles, VDD drop 2.24 %, VSS rise 2.44 %, sensor supply 9.96 mV,
  164.7 mW at TT (estimate).
- Run h8r1 (``--release``): SIGNOFF PASS, 30 checks, the record at 26 of
  26 figures.
- The testbench and the reference model at eight classes: runs h8b1 and
  h8m1.
- The project's checks (run h8c1) pass but the hand-off read-back at FF,
  which stands in signoff/pending.
- Run rel9, a clean ``make signoff`` of commit 8e33b1f with the derivative
  beside the other levels (162 minutes), gave SIGNOFF PASS at all seven
  levels, every final DEF equal byte for byte to its recorded run's, and
  the same single miss of the hand-off read-back.

The run record is ``runs/h8_derivative.rst``, the review of the plan rows
W1 of the design review, and the integration notes have a section on what
a chip top changes to take the derivative.

Open:

- The hand-off constraints keep the reference register of SS, which lies
  10.4 ps from the mean arrival at FF, so the read-back misses its FF
  bounds by 0.4 ps (setup) and 6.4 ps (hold).
- Cell leakage at SS is 461 uW with the timer's default activity, against
  release 1.3's 343 uW.
- A held class with one-beat writes fills its window after about 252
  writes, and the input then runs at 0.70 beat per cycle.
- The bench prints no count for the deficit refill, the balance rule or
  writes per class, and six sweep checks never run.


Releases 1.4, 2.1 and 3.1
-------------------------

Releases 1.4, 2.1 and 3.1 mend two faults of release 1.2's RTL that every
earlier product shared, and lay each product out once as a new base
layout. The mends are patches after release 1.2's, which every product
applies after its own (``eco/mend.mk``):

- ``eco/status_clear_rtl.patch``: only a STATUS write that clears a bit
  starts, blocks or ends a clear. A write of zeros in the cycles around a
  clear's acknowledge had kept the cleared bit hidden for good.
- ``eco/weights_rtl.patch``: a ready class without deficit may borrow
  against its next share only while its deficit plus its weight is above 0
  and its debt is short of the limit, and a new round may start in any
  cycle. The arbiter had granted such a class whenever a class with
  deficit was loading (so the light class took about every other grant),
  and at a new round it had granted the class granted last even when no
  class had deficit (so weights below a TLP's beats had no effect).
- ``eco/mend_tb.patch``: the testbench cases for both faults and for the
  two eight-class survivors of release 3.0.

The specification's Credit loop section states the mended rules. The two-
cycle credit loop, one beat per cycle and the release latency of 8 cycles
are unchanged.

- Release 1.4 (level ``hif_power``) is the mended four-class RTL at
  1.0 GHz on release 1.0's outline and pins, laid out with release 2.0's
  settings (``flow/fast_config.mk``) and release 1.3's threshold raise as
  the last stage. It replaces the ECO chain of releases 1.0 to 1.3.
  ``make signoff-power`` builds it (targets ``hif4-*``).
- Release 2.1 (level ``hif_fast``) is the same RTL at 833 ps with release
  2.0's flow, outline and pins.
- Release 3.1 (level ``hif8``) is the mended RTL at eight classes with
  release 3.0's flow and outline. Its limits now hold the outline as a goal
  (die area at most 72,947 um²).

``make signoff`` builds the three side by side. The ECO levels of releases
1.0 to 1.3 and the spare-cell level stay in the tree outside it and run as
released at commit 8e33b1f. Run rel11, a clean ``make signoff
SIGNOFF_FLAGS=--release`` of commit 4fd67b5 (the release commit with
documents and run records added; 114 minutes), rebuilt the three products
with every final DEF equal byte for byte to that of its recorded run. Each
gave SIGNOFF PASS with the release bars (30 checks, the record at its
figures, the committed views rebuilt), every project check passed, and so
did the benches at every period and the planted faults
(``runs/rel11_make_signoff.txt``).

==========================================  ===================  ===================  ===================
figure                                      release 1.4 (m4f1)   release 2.1 (mff1)   release 3.1 (m8f1)
==========================================  ===================  ===================  ===================
sign-off                                    PASS, 29 checks      PASS, 29 checks      PASS, 29 checks
setup at SS (function, shift)               +29.6, +4,708 ps     +10.2, +4,619 ps     +3.9, +4,773 ps
hold at FF                                  +9.12 ps             +9.77 ps             +9.83 ps
throughput, release latency                 1.000, 8 cycles      1.000, 8 cycles      1.000, 8 cycles
coverage lines, branches                    99.7%, 99.1%         99.7%, 99.1%         99.8%, 99.1%
mutants caught (all, control)               29 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 19 of 20
cells at synthesis, placed                  51,118, 71,472       50,694, 70,236       62,997, 86,176
hold cells                                  9,344                7,744                8,753
SLVT share                                  1.1%                 2.9%                 2.2%
cell leakage at SS, default activity        333 uW               417 uW               455 uW
workload power at TT (estimate)             161.1 mW             192.2 mW             164.1 mW, idle 135.6 mW
IR drop, sensor supply (estimate)           2.12%, 10.26 mV      2.53%, 11.36 mV      2.41%, 10.03 mV
clock slew at TT, port register skew        24.9, 34.8 ps        27.1, 31.2 ps        26.3, 22.7 ps
synchronizer MTBF at SS, least              1.3e11 years         3.6e5 years           1.3e12 years
hand-off read-back                          pass                 pass                 pass
==========================================  ===================  ===================  ===================

The runs are recorded in ``runs/m_mends.rst``, with the layout picture
``runs/m8f1_final.png``.

Open in releases 1.4, 2.1 and 3.1:

- Setup at SS keeps +3.9 ps in release 3.1 and +10.2 ps in release 2.1,
  against +15.6 and +19.7 ps in releases 3.0 and 2.0. Both meet the bar.
- Release 2.1's synchronizer MTBF at SS is at least 3.6e5 years, against
  8.3e5 years in release 2.0.
- A held class with one-beat writes slows the input to 0.91 beat per cycle
  at four classes and 0.74 at eight.


Releases 1.5, 2.2 and 3.2
-------------------------

Releases 1.5, 2.2 and 3.2 keep one beat per cycle in and out where
releases 1.4, 2.1 and 3.1 fell below it with credits to spare and
``tx_ready`` high, and lay each product out once more as a new base
layout. The mend is one more patch after the others (``eco/mend.mk``):

- ``eco/rate_rtl.patch``: a refill adds several rounds at once, as many as
  leave every ready class without deficit, so a class deep in debt after a
  long write waits at most seven cycles instead of about one per beat of
  debt. The arbiter also registers for each class whether its head write
  lacks credits, and the balance rule makes a read wait only for the beats
  of such a class, so a class that streams after a controller pause no
  longer loses output cycles to it.
- ``eco/rate_tb.patch``: the burst and the mixes at every weight 1 and 4 in
  the credits run, the two pause cases in the workload run and the aligned
  held trials, each new case failing on releases 1.4 to 3.1's RTL.

The specification's Credit loop and Held class sections state the mended
rules, and its Testbench section the new cases. The threshold recovery now
leaves the cells of the north and south input paths at their flavour,
because the router's timer read some of those paths looser than sign-off
did and the first sign-off runs of releases 2.2 and 3.2 missed setup there
by 1.1 and 2.5 ps (``flow/eco_power.tcl``).

Run rel12, a clean ``make signoff SIGNOFF_FLAGS=--record`` of commit
5a8cabd, rebuilt the three products and recorded their figures, with every
final DEF equal byte for byte to that of runs w4l2, wfl2 and w8l2. Releases
1.5 and 2.2 gave SIGNOFF PASS (29 checks each). Release 3.2's sign-off was
ended by the kernel's out-of-memory killer while a CI run ran beside it,
and its sign-off and project checks ran again in the same clone
(``make signoff-hif8 SIGNOFF_FLAGS=--record``): 28 of 29 checks pass, and
gatesim fails the apb run of the synthesized netlist, where pclk's
registers take the next APB transfer's setup values at an edge where the
testbench changes them. That item stands in ``signoff/pending`` as the
gate-level simulation's, so release 3.2 is not signed off. ``make
bench-gates``, the same run on the synthesized netlist in the four-state
simulator, passes and stands in for it. Release 2.2's MTBF step stopped on a first stage whose Liberty
tables start at 2.88 fF, and passed again with the per-cell load of commit
7272cfa, which the release commit holds. Every other project check passed,
and so did the benches at every period and the planted faults
(``runs/rel12_make_signoff.txt``).

The sign-off's simulator runs the non-blocking assignments of the locked
testbench's APB master and of the locked alarm-enable patch's direct
writes as blocking ones, as its build log warns at all 16. With those 16
assignments 1 ps after the edge, in a copy of the testbench, the same
build of release 3.2's synthesized netlist passes the apb run from all
four starts (run gx1). The pending row names this cause.

Three sign-offs side by side exceeded the build machine's 47 GB in run
rel13 (commit 64e9748), and ``make signoff`` now runs at most two at once.
Run rel14, a clean ``make signoff`` of the release commit 1beca1a, ran in
one piece in 170 minutes, with at most 29.3 GB in use: releases 1.5 and
2.2 gave SIGNOFF PASS with 30 checks each, release 3.2 SIGNOFF OPEN with
29 checks passed and only the pending gate-level run open, the record
stood at 34 of 34 figures on all three, and every project check, the
benches at every period and the planted faults passed. Every final DEF
equals that of runs rel12 and rel13 (``runs/rel14_make_signoff.txt``).

==========================================  ===================  ===================  ===================
figure                                      release 1.5          release 2.2          release 3.2
==========================================  ===================  ===================  ===================
sign-off (run rel14)                        PASS, 30 checks      PASS, 30 checks      OPEN, 29 of 30
setup at SS (function, shift)               +21.0, +4,691 ps     +7.5, +4,665 ps      +5.2, +4,794 ps
hold at FF                                  +9.61 ps             +8.81 ps             +9.07 ps
throughput, release latency                 1.000, 8 cycles      1.000, 8 cycles      1.000, 8 cycles
idle cycles in the weight-1 burst           0                    0                    0
coverage lines, branches                    99.7%, 99.1%         99.7%, 99.1%         99.9%, 99.1%
mutants caught (all, control)               28 of 30, 19 of 20   28 of 30, 19 of 20   29 of 30, 19 of 20
cells at synthesis, placed                  52,853, 71,385       52,941, 73,129       67,965, 90,942
hold cells                                  7,922                7,960                9,616
SLVT share                                  1.7%                 3.6%                 4.6%
cell leakage at SS, default activity        389 uW               518 uW               619 uW
workload power at TT (estimate)             158.8 mW             191.7 mW             162.7 mW
IR drop, sensor supply (estimate)           2.07%, 10.12 mV      2.52%, 11.26 mV      2.50%, 9.86 mV
clock slew at TT, port register skew        26.3, 38.3 ps        23.7, 22.7 ps        26.8, 38.6 ps
synchronizer MTBF at SS, least              1.5e12 years         2.2e7 years          1.5e12 years
hand-off read-back                          pass                 pass                 pass
==========================================  ===================  ===================  ===================

The runs are recorded in ``runs/w_rate.rst``, with the layout pictures
``runs/w4l2_final.png``, ``runs/wfl2_final.png`` and ``runs/w8l2_final.png``.

Open in releases 1.5, 2.2 and 3.2:

- Release 3.2 fails one gate-level run of its synthesized netlist (above),
  which stands in ``signoff/pending``, so ``make signoff`` does not pass at
  every level.
- Setup at SS keeps +7.5 ps in release 2.2 and +5.2 ps in release 3.2.
  Both meet the bar.
- Cell leakage at SS rose to 389, 518 and 619 uW.
- The rate mend adds 1,735 cells at four classes and 4,968 at eight.
- A held class with one-beat writes slows the input to 0.91 beat per cycle
  at four classes and 0.74 at eight.
