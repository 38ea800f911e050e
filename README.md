# Mirfak-HIF host write engine

Mirfak-HIF is the host write engine of one PCIe Gen5 x16 port of a 400G
SmartNIC. It takes placement, completion and interrupt writes from the packet
core on one 512-bit channel, stages their payload in a 32 KB buffer, and sends
them to the PCIe controller as memory write TLPs: data writes of different
traffic classes out of order, completions and MSI-X interrupts only after
every earlier data write has been accepted. It is one flat ASAP7 block at
1.0 GHz with 21 SRAMs and a thermal and droop sensor macro, in a 4:1 strip
between the packet core (north) and the controller (south).

![Layout overview of run r5: SRAMs by unit, the sensor with its keep-out, and the pins of each edge](runs/overview.png)

This is release 2.0 of the block, at commit 3d577a5: the 1.2 GHz grade of release 1.3's
function, laid out anew on the same outline and pins with `clk` at 833 ps
(see Release 2.0 below). Its whole sign-off gives SIGNOFF PASS with 29
checks (run fr2, recorded with `--record`), and the release run of the
sign-off command passes with nothing open (run frel2). The testbench was
fixed for core clocks other than 1.0 ns, at the cause of each fault, and
the benches of releases 1.0 to 1.2 pass at every period from 0.80 to
1.0 ns (runs/bp_bench_periods.rst). The verdicts of the earlier releases
below now come from that bench, and their recorded figures are
unchanged. A clean `make signoff` of commit 3d577a5
(run rel8, 173 minutes) rebuilt all six levels with every final DEF equal
byte for byte to that of its recorded run. Each level gave SIGNOFF PASS
(30, 31, 30, 31, 31 and 30 checks, each record at 26 of 26 figures), and
every project check passed, the benches at every period and the planted
faults among them.
Release 2.0's layout is that of run fr1 at commit 5fcbc97, unchanged since
commit b14ef2d, where two runs of the bench as then locked held the grade
open (SIGNOFF OPEN).
Release 1.3 (the 1.0 GHz grade with raised thresholds) stands at commit
fbdb7ab, where a clean `make signoff` (run rel5, 107 minutes) rebuilt
releases 1.0 to 1.3 and the spare-cell level byte for byte and signed off
all five with SIGNOFF PASS. Its layout is that of run pw4 on release 1.2's
routed database. Release 1.2 stands at commit 992d439, release 1.1 at
commit 5115bbf and release 1.0 at commit 96ee13d. Release 1.0's figures
come from run r5, the layout of commit 9854470, whose whole sign-off in
both modes at SS, TT and FF gives SIGNOFF PASS, and whose release run of the
sign-off command (run r6) passes with nothing open. All are recorded in
[runs/runs.rst](runs/runs.rst). The RTL was frozen at commit 36179d8, and
one change followed with its reason (commit 32e172c, the class bank
balance, see below). The outline has not grown since the freeze.

## Targets and results

The table gives the 1.0 GHz grade (releases 1.0 to 1.3); the 1.2 GHz grade's
figures are in Release 2.0 below.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | setup met in both modes at every corner, worst +22.1 ps | pw4, 8563aa5 |
| hold | closed at FF | worst +9.0 ps at FF, at least the 6 ps that a flat top takes | pw4, 8563aa5 |
| APB clock | 100 MHz, asynchronous | timed at 10 ns, crossings listed, 0 unlisted | r5, 9854470 |
| uncertainty | 30 ps setup, 10 ps hold | in both modes' constraints and the hand-off files | r5, 9854470 |
| port delays | north 400 ps, south 450 ps, APB and alarm 5 ns | met in function mode, against the mean port register clock | r5, 9854470 |
| modes | function and scan shift at 100 MHz | both signed off | r5, 9854470 |
| scan | 20 chains within 10% | 20 chains of 832 to 833 flops, all shift their patterns | r5, 9854470 |
| clock gating | used | integrated clock gates behind the clock-gate wrapper | r5, 9854470 |
| sustained throughput | 1 beat per cycle, writes of 128 B or more | 1.000 beat per cycle in and out | bench workload, 32e172c |
| throughput with a class held | 1 beat per cycle, writes of 128 B or more | 1.000 beat per cycle in while the buffer has room, others at their offered rate | bench held (run h2), 32e172c |
| release latency without contention | at most 12 cycles | 8 cycles | bench latency, 32e172c |
| size | about 50,000 cells | 50,938 cells at synthesis, four classes | r5, 32e172c |
| starting utilization, outline | 46%, never grows after RTL freeze | outline of the frozen RTL kept: die 519.426 x 131.760 um (68,440 um2, the goal); 46.1% at the start with the balance logic, 50.8% routed | r5, 9854470 |
| SLVT share | at most 25% of cells | 1.3% (84.0% RVT, 14.6% LVT) | pw4, 8563aa5 |
| static IR drop, core | 3% | VDD 2.48%, VSS 2.06% (estimate) | pw4, 8563aa5 |
| sensor supply | 2% (14 mV), drop and ground rise | 12.60 mV (estimate) | pw4, 8563aa5 |
| sensor | middle third, 5 um keep-out, no routing over it | placed at x = 248 to 272 um of 519 um, keep-out and routing checks pass | r5, 9854470 |
| clock slew at registers, TT | at most 60 ps | 30.5 ps (27.0 before the spare flops) | pw4, 8563aa5 |
| port register skew | within 50 ps of the mean (the sign-off command's bar) | 21.3 ps | pw4, 8563aa5 |
| DRC | no class of error beyond a stock block's | 0 judged markers | pw4, 8563aa5 |
| LVS | clean | pass | pw4, 8563aa5 |
| power (workload, TT) | | 162.3 mW (estimate); idle 132.9 mW (estimate) | pw4, pa3, 8563aa5 |
| cell leakage at SS (release 1.3) | at most 660 uW, 40% below release 1.2's 1,103 uW | 343 uW | pa3, 8563aa5 |
| hand-off views | GDS, netlist, SPEF, LEF, Liberty, SDC, sensor views, pin orders | built by `make handoff`; the models agree with the netlist at a test top within 1.3 ps | pw4, 8563aa5 |

Figures that involve the SRAMs rest on their abstract models and are
estimates. The record of release 1.3's runs is
[runs/pw_threshold_recovery.rst](runs/pw_threshold_recovery.rst) and its
cells by flavour are drawn in [runs/pw4_flavours.png](runs/pw4_flavours.png).
Run r5's record is [runs/r5_signoff_pass.rst](runs/r5_signoff_pass.rst),
and the held-class runs are in [runs/h1_held_class.rst](runs/h1_held_class.rst).
The routed layout and the congestion map of run r5 are
[runs/r5_final.png](runs/r5_final.png) and
[runs/r5_congestion.png](runs/r5_congestion.png).

## Release 2.0

Release 2.0 is the 1.2 GHz grade of release 1.3's function (which is
release 1.2's, with the MSI-X function mask and the sensor alarm enable) on
the same outline and pins: `clk` at 833 ps at SS, every other target of the
specification unchanged (level `hif_fast`). It is a new base layout, not an
ECO. The plan, the paths that had to get faster and the grid derivation are
in [doc/fast_grade.rst](doc/fast_grade.rst), and its review in
[doc/design_review.rst](doc/design_review.rst) (rows V1 to V8).

- Synthesis at 833 ps closed the grade without an RTL change. Release
  1.2's netlist, built for 1.0 GHz, left its worst loops 27 to 50 ps inside
  the period, and the same RTL built for 833 ps meets it. The grade's RTL
  is release 1.2's, made by
  `make fast-sources` with no patch of its own; earlier releases rebuild
  as before.
- `flow/fast_config.mk` takes release 1.0's settings with a denser M8
  grid (2.0 um straps on a 10.2 um pitch, clear of the sensor's bars),
  hold repair on global routes only with the kit's delay cells allowed,
  scan chains whose clock leaves go latest first four at a time, release
  1.2's spare clusters placed with the logic, and a delay cell before each
  reset synchronizer for its removal check in shift.
- The last stage raises thresholds as release 1.3 did, timed with
  sign-off's parasitics of the base layout.

| figure | release 1.3 (pw4, pa3, rel8) | release 2.0 (fr1, fp1, fr2) |
|---|---|---|
| sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks (run fr2); release run frel2 passes with nothing open |
| `clk` at SS | 1,000 ps, setup +22.1 ps | 833 ps, setup +19.7 ps (shift +4,722 ps) |
| hold at FF | +8.98 ps | +9.35 ps |
| throughput, release latency (testbench) | 1.000 beat per cycle, 8 cycles | 1.000 beat per cycle, 8 cycles, at 833 ps |
| coverage, mutants caught (all, control) | lines 99.7%, branches 99.1%; 29 of 30, 19 of 20 | lines 99.7%, branches 99.1%; 29 of 30, 19 of 20, at 833 ps |
| outline, pins | 519.426 x 131.760 um | the same; the abstract equals release 1.3's byte for byte |
| cells, of them hold cells | 72,267, 11,093 | 71,031, 8,427 |
| cells LVT, RVT, SLVT | 10,582, 60,730, 955 (1.3%) | 15,471, 53,011, 2,549 (3.6%) |
| cell leakage at SS, default activity | 343 uW | 494 uW |
| workload power at TT (estimate) | 162.3 mW | 192.7 mW |
| IR drop VDD, sensor supply (estimate) | 2.48%, 12.60 mV | 2.53%, 11.37 mV |
| clock slew at TT, port register skew | 30.5, 21.3 ps | 31.9, 25.8 ps |
| spares | 585 cells, added by ECO | 585 cells, placed by the flow |
| hand-off views | `handoff/release_1.3/` | `handoff/release_2.0/` |

The runs are recorded in [runs/fa_fast_grade.rst](runs/fa_fast_grade.rst),
with the layout picture [runs/fa11_final.png](runs/fa11_final.png) and the
congestion map [runs/fa11_congestion.png](runs/fa11_congestion.png). What a
chip top changes to take the grade is in the integration notes, section
Release 2.0.

Closed in release 2.0:

- The grade's bench, coverage, mutants and gate-level runs at 833 ps (run
  fr2): every run passes on the RTL and on the synthesized and final
  netlists, coverage and mutants meet the command's bars, and mutants 21
  and 98 survive as in the earlier releases. The testbench's three
  period faults (the MSI-X sweep's range, the FMASK clear-path check, the
  power-up window) and two more found at other periods (a cut table write,
  a reset edge on a clock edge) were fixed in the bench, which passes on
  releases 1.0 to 1.2 at 0.80 to 1.0 ns (runs bp1 and bw1). Four planted
  faults fail the changed checks (run bf1, `tests/faults/`).

- `clk` at 1.2 GHz at SS in both modes at every corner, with hold at FF
  above the 6 ps that a flat top takes, on the same outline and pins.
- The hold cells: release 1.2's 11,093 classed by what they serve (`make
  hold-report`), and 8,427 in the grade (2,717 of them on scan hops,
  against 3,562).
- The grid at the grade's power: VDD drop 3.016% and 14.34 mV at the
  sensor on release 1.0's grid (run fa1), 2.53% and 11.37 mV on the
  grade's.
- The hand-off constraints read back within 2.4 ps in setup at FF with the
  bound at 10 ps.
- The synchronizers' MTBF, from their flops' resolution time constant
  measured with the kit's transistor models (`make synchronizer-mtbf`, run
  mt1): at SS at least 8.3e5 years for the core reset synchronizer at one
  release every 80 ns, and 7.3e9 years for the handshakes (release 1.3:
  9.3e10 and 2.6e13). These rest on the kit's cell netlists without local
  variation.

Open in release 2.0, besides the earlier lists below:

- Six conditional checks of the testbench's sweeps never run at any
  period: the word checks of the MSI-X sweep's mode with a completion
  ahead (its due time is taken before the writes), the FMASK set-path
  check of an interrupt that starts after the write completes (the sweep
  keeps `tx_ready` high), and the set-path check of an early release in
  the pending-bit mode, which by its terms applies to the queue only. The
  sweeps report each as not run.
- The bench's crossing window after a core reset (60 core cycles) covers
  2 core cycles and 4 `pclk` cycles with 6.4 ns to spare at 0.80 ns, and
  the G3 budgets keep 21 cycles of margin there. Both are kept in cycles.
- Cell leakage at SS is 494 uW, above release 1.3's 343 uW: the grade's
  paths need more LVT and SLVT.

## Release 1.3

Release 1.3 raises the threshold of cells on release 1.2's routed database
where every mode and corner keeps its margin, ahead of the next base-layer
tape-out, and gives the block's power breakdown. The RTL, testbench, model,
cells, places and wires are release 1.2's.

- `flow/eco_power.tcl` (`make power-layout`) swaps SLVT to LVT and LVT to
  RVT in rounds of falling slack. It times function and shift mode at SS
  and FF on release 1.2's sign-off parasitics and on the flow's own
  extraction that the hand-off views come from, and puts back the cells of
  any path that falls below 22 ps of setup, or below release 1.2's worst
  hold or the views' worst setup. Clock tree cells and gates, synchronizer
  flops and spares keep their flavour. The order and the margins are
  derived in the power page ([doc/power.rst](doc/power.rst)).
- `make power-breakdown` reads a level's final layout, sign-off
  parasitics and the activity of sign-off's workload run. It reproduces
  sign-off's workload power to 0.01% and gives power by group and unit, an
  idle estimate, and leakage by corner, flavour and class with each cell's
  setup slack.
- `signoff/hif_power.toml` keeps ports, pins, pin order, outline,
  placement, logic, clock tree and every wire and via layer of release 1.2
  frozen. Its goals hold workload power, setup at SS in both modes, hold,
  clock slew and port register skew to release 1.2's figures. `make
  signoff` checks the cell leakage at SS and the SLVT share.

| figure | release 1.2 (al3, pa1) | release 1.3 (pw4, pa3) |
|---|---|---|
| sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, also with `--release` (run pw5) |
| cell leakage at SS, default activity | 1,103 uW | 343 uW (target at most 660) |
| cell leakage at SS, TT, FF, workload states | 1,160, 133, 76 uW | 362, 38, 23 uW |
| workload power at TT (estimate) | 163.9 mW | 162.3 mW |
| idle power at TT (estimate) | 133.0 mW | 132.9 mW |
| setup at SS, function and shift | +27.5, +4,802 ps | +22.1, +4,739 ps |
| hold at FF | +6.45 ps | +8.98 ps |
| least clk period of the SS model | 980.9 ps | 980.9 ps |
| cells LVT, RVT, SLVT | 69,556, 0, 2,711 (3.8%) | 10,582, 60,730, 955 (1.3%) |
| cells resized, nets rerouted | 0, 42 | 61,372, 0 |
| clock slew at TT, port register skew | 30.5, 21.5 ps | 30.5, 21.3 ps |
| IR drop VDD, sensor supply (estimate) | 2.49%, 12.65 mV | 2.48%, 12.60 mV |
| hand-off views | `handoff/release_1.2/` | `handoff/release_1.3/`, abstract equal |

The runs are recorded in [runs/pw_threshold_recovery.rst](runs/pw_threshold_recovery.rst).
What a chip top takes over, the power tables and what moved at the ports
are in the integration notes, section Release 1.3.

Closed in release 1.3:

- The power breakdown of releases 1.2 and 1.3 (runs pa1 and pa3), with the
  three largest contributors to workload and idle power and the change
  that would reduce each in a later base revision.
- Cell leakage at SS down 69%, the SLVT share from 3.8% to 1.3%, with
  timing, hold, clock tree and power no worse than release 1.2's.
- Run pw2 signed off, but its views gave `clk` a least period of 1,001.3
  ps at SS, since the flow's extraction reads more capacitance than
  sign-off's. The recovery now holds that extraction too (run pw4).

Open in release 1.3, besides the earlier lists below:

- The hand-off constraints read back at FF with output setup 11.4 ps
  under the project's (bound raised from 10 to 12 ps for this level), from
  the reference register that SS picks.
- The breakdown's slack bins can differ from sign-off's at the ports,
  since its session picks its own reference register (run pa2).
- The sensor's 0.5 mW is counted twice in power: its view carries it as
  leakage and the specification's flat figure is added on top, which makes
  the power and IR figures pessimistic by 0.5 mW.
- The clock tree (96.8 uW at SS) and 890 SLVT logic cells (54.3 uW) are
  left for a base revision with a new tree and layout.

## Release 1.2

Release 1.2 prepares the block for fixes after tape-out and makes one. Both
steps are ECOs on routed databases:

- Level `hif_spares` adds 585 cells to release 1.1's database by script
  (`flow/eco_spares.tcl`): 34 clusters of NAND2, NOR2, AO22, OA22, XOR2,
  inverters, a buffer, tie-high and, near a clock leaf, two flops, on a
  40 um grid and at the control units, 1.0% of the cells. Inputs are tied,
  outputs open, flops hung on the nearest clock leaf and out of the chains.
  The plan is [doc/spares.rst](doc/spares.rst), and the clusters are drawn in
  [runs/sp2_spares.png](runs/sp2_spares.png).
- SENSOR_CTRL[1] turns `sensor_alarm` off while it is 0; ALARM still sets,
  reads and clears. Its rules stand in the interface specification
  (section Registers and the meeting table), written and then reviewed
  before the patch (design review rows H1 to H11).
  `flow/eco_alarm_enable.tcl` builds it from 21 spares found by query, with
  no cell added, moved or resized, routes only the 42 nets whose pins
  changed on M2 to M5 with every other wire held, and stitches the enable
  flop into scan chain 19 by metal. Sign-off holds the base layers and every
  wire and via from V5 up unchanged. The change is drawn in
  [runs/al3_alarm_enable.png](runs/al3_alarm_enable.png).
- Software writes SENSOR_CTRL with bit 1 set: a release 1.1 write of 1 now
  also turns the alarm output off (integration notes, Release 1.2).

| figure | release 1.0 (r5, 9854470) | release 1.1 (e6, f29072e) | hif_spares (sp2, 9fbbff3) | release 1.2 (al3, 993b612) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| setup, worst, SS | +27.5 ps | +27.5 ps | +27.5 ps | +27.5 ps |
| hold, worst, FF | +6.5 ps | +6.4 ps | +6.45 ps | +6.45 ps |
| IR drop VDD, VSS, VDD_SNS (estimate) | 2.49, 2.07, 0.29 % | 2.49, 2.07, 0.29 % | 2.49, 2.07, 0.29 % | 2.49, 2.07, 0.29 % |
| sensor supply (estimate) | 12.64 mV | 12.64 mV | 12.65 mV | 12.65 mV |
| power, workload, TT (estimate) | 163.8 mW | 163.8 mW | 163.9 mW | 163.9 mW |
| leakage of the cells, SS | | 1.098 mW | 1.103 mW | 1.103 mW |
| cells at synthesis | 50,938 | 50,982 | 50,982 | 50,874 |
| cells added, nets rerouted | | 86, 165 | 551 [1], 160 | 0, 42 |
| clock slew at registers, TT | 27.0 ps | 27.0 ps | 30.5 ps | 30.5 ps |
| port register skew | 21.4 ps | 21.4 ps | 21.5 ps | 21.5 ps |
| scan | 832 to 833 flops | 832 to 834 flops | 832 to 834 flops | 832 to 834 flops |
| throughput, latency | 1.000, 8 cycles | 1.000, 8 cycles | as release 1.1 | 1.000, 8 cycles |
| coverage, lines and branches | 99.7, 99.1 % | 99.7, 99.1 % | as release 1.1 | 99.7, 99.1 % |
| mutants caught, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | as release 1.1 | 29 of 30, 19 of 20 |
| hand-off views | `handoff/` | `handoff/release_1.1/` | not handed off | `handoff/release_1.2/`, abstract equal |

[1] The sign-off's count, without
the 34 tie-high spares whose only pin is open; the script adds 585 cells.

The runs are recorded in [runs/sp_spares.rst](runs/sp_spares.rst) and
[runs/al_alarm_enable.rst](runs/al_alarm_enable.rst).

Closed in release 1.2:

- Spare cells: 526 spares in 34 clusters, with the plan, the ties, the
  clocking and the scan choice written down, and the cost measured (clock
  slew 27.0 to 30.5 ps, leakage +0.4%).
- The alarm output enable, with every meeting in the interface tested in
  the `apb` and `reset` runs and `sensor_alarm` checked against an edge
  model at every `pclk` edge in all twelve runs.
- Review H2 (a reset pulse through two paths) and H11 (the enable flop out
  of the chains) changed the layout script before its first full sign-off;
  H1, H3 to H5 changed the interface text; H6 to H9 added tests; H10 a
  check that `sensor_alarm` stays a `pclk` register output.
- Release 1.1's M11 count check can now fail on its own, and G4's sweep sees
  each outcome at two offsets or more.

Open in release 1.2, besides the earlier lists below:

- The spare-cell level moved the wires of 71 neighbour nets besides its tie
  nets and clock leaves, because they ran over the spares' pins (run sp3).
- Simulation has no delays, so review H2's pulse rests on the layout
  script's gate order and the equivalence proof, not on a test.
- The edge model and the directed cases read the interface alike, so an
  error common to both would pass.

## Release 1.1

Release 1.1 adds FMASK at 0x00C, the MSI-X Function Mask: one APB write
masks every vector, interrupts collect in the pending bits, and clearing it
sends each pending vector whose own mask is clear. Its rules stand in the
interface specification (sections Function mask and Where requests meet)
and its design in [doc/function_mask.rst](doc/function_mask.rst). It was
added the way a late change reaches a handed-off block:

- The RTL, testbench and reference model changes are patches in `eco/`,
  which `make eco-sources` applies with no fuzz to a copy under
  `build/eco/src`. `rtl/`, `tb/` and `model/` stay as released in 1.0.
- `flow/eco_function_mask.tcl` adds the new cells to release 1.0's routed
  database by script and routes only the nets whose pins changed. No cell
  of release 1.0 moved, was resized or removed. The sign-off configuration
  `signoff/hif_fmask.toml` holds release 1.0's final DEF as its frozen
  start, with ports, pins, pin order, outline, placement and clock tree
  kept.
- The change was reviewed before the patch (design review rows G1 to G6),
  and the messages model was extended with it (cases M6 to M11).

| figure | release 1.0 (run r5, commit 9854470) | release 1.1 (run e6, commit f29072e) |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| setup, worst, SS | +27.5 ps | +27.5 ps |
| hold, worst, FF | +6.5 ps | +6.4 ps |
| IR drop VDD, VSS, VDD_SNS (estimate) | 2.49, 2.07, 0.29 % | 2.49, 2.07, 0.29 % |
| sensor supply (estimate) | 12.64 mV of 14 | 12.64 mV of 14 |
| power, workload, TT (estimate) | 163.8 mW | 163.8 mW |
| cells at synthesis | 50,938 | 50,982 |
| cells added by the ECO, nets rerouted | | 86, 165 |
| clock slew at registers, TT | 27.0 ps | 27.0 ps |
| port register skew | 21.4 ps | 21.4 ps |
| scan | 20 chains of 832 to 833 flops | 20 chains of 832 to 834 flops |
| throughput, latency | 1.000 beat per cycle, 8 cycles | 1.000 beat per cycle, 8 cycles |
| coverage, lines and branches | 99.7, 99.1 % | 99.7, 99.1 % |
| mutants caught, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| hand-off views | `handoff/` | `handoff/release_1.1/`, abstract equal to 1.0's |

The ECO runs are recorded in [runs/e_function_mask.rst](runs/e_function_mask.rst),
with the added cells over the rerouted wires in
[runs/e6_eco.png](runs/e6_eco.png). What a chip top takes over from 1.0 is
in the integration notes, section Release 1.1.

Closed in release 1.1:

- FMASK, with every rule of the interface tested: directed cases, sweeps
  of the set and clear writes across a release one core cycle a step, all
  24 orders of FMASK and vector-mask set and clear, PBA reads, each reset
  alone, and an access in the first cycle after each reset.
- Review G1 and G2, two faults of the first patch (an interrupt sent twice
  when the arbiter's grant met the withdrawal, and the queue overtaking a
  pending vector after a clear), fixed in the patch and caught by the sweep.
- Review G3 and G4: the interface now says that PBA and FMASK accesses do
  not wait for the MSI-X initialisation, as the RTL has always done, and
  gives an FMASK access's outcome at a core reset's edges.

Open in release 1.1, besides release 1.0's list below:

- No drawn mutant fell in the function-mask lines. Hand mutants of every
  FMASK term were each caught, the search event only by the sweep.
- One check of the model's case M11 (the count of TLPs after FMASK set and
  cleared alone) cannot fail, because an unexpected TLP is reported by the
  scoreboard first. The case's other checks and the scoreboard do fail on
  a design that sends then.
- The FMASK crossing is taken as one step in the messages model, which has
  one vector and no resets; the testbench covers those.

## Closed and open

Closed in this release:

- A class without credits no longer fills one buffer bank (review item F3).
  On the frozen RTL five of ten held-class trials at 128 bytes or more
  missed the throughput target (run h1). The staging unit now balances each
  class's beats across the banks, and all trials pass (run h2).
- A testbench run sweeps an MSI-X table write across an interrupt's release,
  one core cycle at a time, and the interface specification gives both
  outcomes.
- The outline is a sign-off goal and passes.
- The hand-off views stand alone: constraints per mode, a model per mode and
  corner, and an abstract with the bump pads, each checked at a test top.

Open, each listed in the specification or the integration notes:

- Mutants 21 and 98 survive. Mutant 21 shows the ports a table write landing
  one cycle later, which the interface allows. Mutant 98 is equivalent.
- A held class that gets one-beat writes, below the 128-byte target, can
  still slow the input to 0.86 beat per cycle, limited by the descriptor
  memory port.
- The router's model writer leaves input drivers out of the arcs in any case,
  so the test top could not be shown failing on a model written with the
  driving cell in. It was shown failing on other faulty models.
- The flow leaves `test_mode` free, so its repair sees a path from `rst_n`
  to `tx_valid` that sign-off holds off. This costs repair effort only.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the sign-off command's function checks
(lock, design, the twelve testbench runs, coverage, mutants), the testbench
in the four-state simulator, synthesis, the flow through placement with a
check of the placed design, the equivalence check of the placed netlist
against the RTL, the sign-off command's early run on the placed DEF, the
floorplan and scan check, the Vt mix, a scan shift through all 20 chains and
a four-state reset check. For release 1.1 it applies the patches in `eco/`,
runs the patched reference model's tests and the sign-off command's
function checks on the patched RTL and testbench, and the same for release
1.2's patches. It also runs the sign-off command's early run on the
synthesized netlists of the four ECO levels, and the lock check of release
1.3's level. For release 2.0 it makes the grade's sources, checks that their
RTL is release 1.2's, synthesizes them at 833 ps, and runs the grade's lock
check and its early run on that netlist. `.ci/run` installs what it needs
and calls it.

`make signoff` rebuilds releases 1.0 to 1.3, the spare-cell level and
release 2.0 from a clean checkout, in that order, and signs off each. For release 1.0 it rebuilds the block to GDS, writes the
hand-off views to `build/handoff/`, runs the whole sign-off (which also
compares the views committed in `handoff/` with the rebuilt ones) and the
project's own checks on the final layout: scan shift, four-state reset
check, Vt mix, floorplan and scan targets, clock trees, sensor supply, the
hand-off constraints read back and the test top. The views are GDS, netlist,
SPEF, stand-alone constraints for each mode, the abstract LEF, a Liberty
model for each mode and corner, the port clock latencies, the sensor's views
and both pin orders (see [doc/integration.rst](doc/integration.rst)). Then
`make signoff-fmask` applies the patches, synthesizes the patched RTL, runs
the ECO on release 1.0's database, writes release 1.1's views to
`build/eco/handoff/`, runs its whole sign-off (`signoff/hif_fmask.toml`),
the same project checks on its layout and the project's equivalence proof
of its netlist against the patched RTL. Then `make signoff-spares` adds the
spare cells to release 1.1's database and signs off that level with the
same checks, and `make signoff-alarm` applies release 1.2's patches,
synthesizes them, makes the metal-only change, writes release 1.2's views
to `build/alarm/handoff/`, and runs its sign-off, the same checks, the
check that `sensor_alarm` is a register output and the equivalence proof.
Last, `make signoff-power` runs the threshold recovery on release 1.2's
database, writes release 1.3's views to `build/power/handoff/`, runs its
sign-off (`signoff/hif_power.toml`), the same project checks with the SLVT
share held to release 1.2's, the equivalence proof against release 1.2's
RTL and the power breakdowns of releases 1.2 and 1.3, which fail above
660 uW of cell leakage at SS. Last, `make signoff-fast` synthesizes the
grade's RTL at 833 ps, lays it out with `flow/fast_config.mk`, extracts
sign-off's parasitics of that layout, raises thresholds on it, writes
release 2.0's views to `build/fast/handoff/`, runs its sign-off
(`signoff/hif_fast.toml`), the same project checks with SLVT held to 25%, its
equivalence proof against the grade's RTL, the hold-cell report, the
synchronizers' MTBF estimate (`make synchronizer-mtbf`, which needs ngspice
and takes about 5 minutes) and its power breakdown. Other targets: `make synth`, `make place`,
`make final`, `make early`, `make equivalence`, `make check-floorplan`,
`make clock-report`, `make check-sensor-supply`, `make handoff`,
`make check-handoff-sdc`, `make check-test-top`, `make update-handoff`
(copies rebuilt views into `handoff/`), `make overview`, `make bench`,
`make bench-sim`, `make bench-periods` (`BENCH_DESIGN=FILE`),
`make bench-faults`, `make bench-all-periods`, `make scan-shift`, `make reset-xcheck` and `make model`
(the Murphi models, release 1.1's too, outside CI), `make eco-sources`,
`make eco-synth`, `make eco-layout`, `make eco-equivalence`,
`make eco-picture`, `make update-eco-handoff`, `make spares-layout`,
`make alarm-sources`, `make alarm-synth`, `make alarm-layout`,
`make alarm-equivalence`, `make check-port-register`,
`make leakage-report`, `make spares-picture`, `make alarm-picture`,
`make update-alarm-handoff`, `make power-layout`, `make power-breakdown`
(`LEVEL=hif_alarm_enable` or `hif_power`), `make power-equivalence`,
`make power-picture`, `make update-power-handoff`, `make fast-sources`,
`make fast-synth`, `make fast-layout` (`FAST_RUN=NAME` for a trial run),
`make fast-recovery`, `make fast-equivalence`, `make hold-report`,
`make synchronizer-slack` and `make update-fast-handoff`. The build folder is `build/`.

## Tools

- `signoff`, the machine's sign-off command, configured in `signoff/`.
- Synthesis, the router, the simulator and the equivalence checker, with
  their versions and the steps each runs, in [tools/README.rst](tools/README.rst).
- OpenROAD and OpenROAD-flow-scripts (ASAP7 platform), Verilator, KLayout,
  Python 3 with pytest and NumPy, rumur for the protocol models, and
  ngspice with the kit's BSIM-CMG model for the synchronizer MTBF.

## Contents

- `rtl/`: the SystemVerilog RTL, one module per file; `models/`: behavioural
  models of the SRAMs and the sensor.
- `tb/`: the self-checking testbench; `model/`: the Python reference model
  and the Murphi models; `tests/cases/`: directed cases written by the model.
- `constraints/`: constraints for function and shift (`hif_fast.sdc` for
  the 1.2 GHz grade); `views/`: the sensor's abstract and timing view;
  `handoff/`: the block's abstract, timing models and stand-alone
  constraints of each release, generated by `make handoff`.
- `flow/`: floorplan, pins, power grid, scan and flow settings
  (`fast_config.mk` for the 1.2 GHz grade); `scripts/`: the project's own
  checks.
- `doc/`: the specification, the interface, the function-mask design, the
  spare cells, the power page, the 1.2 GHz grade's plan, the design review
  and the integration notes; `runs/`: run records.
- `eco/`: the patches of releases 1.1 and 1.2, their design descriptions
  for the sign-off command (and the 1.2 GHz grade's), and the make includes
  that apply them and draw the ECO pictures.
- `signoff/`: the sign-off command's configuration of each level.
- `tests/faults/`: deliberate design and bench faults that the testbench
  must catch, with the runs and messages that catch them.
