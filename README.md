# Mirfak-HIF host write engine

Mirfak-HIF is the host write engine of one PCIe Gen5 x16 port of a 400G
SmartNIC. It takes placement, completion and interrupt writes from the packet
core on one 512-bit channel, stages their payload in a 32 KB buffer, and sends
them to the PCIe controller as memory write TLPs: data writes of different
traffic classes out of order, completions and MSI-X interrupts only after
every earlier data write has been accepted. It is one flat ASAP7 block with
21 SRAMs and a thermal and droop sensor macro, in a 4:1 strip between the
packet core (north) and the controller (south).

It comes as three products: release 1.3 (level `hif_power`, 1.0 GHz),
release 2.0 (level `hif_fast`, the 1.2 GHz grade of release 1.3's function
on the same outline and pins) and release 3.0 (level `hif8`, release 1.3's
function with eight traffic classes at 1.0 GHz, a new base layout in its own
outline, plan in [doc/derivative.rst](doc/derivative.rst)), declared at
commit 8e33b1f. The history of every release is in
[doc/releases.rst](doc/releases.rst).

![Layout overview of release 3.0 (run h8f1): SRAMs by unit, the sensor with its keep-out, the pins of each edge](runs/h8f1_overview.png)

## Targets and results

| target | specification | release 1.3 (`hif_power`) | release 2.0 (`hif_fast`) | release 3.0 (`hif8`) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing open | PASS, 30 checks; release run PASS (pw5) | PASS, 29 checks (fr2); release run PASS (frel2) | PASS, 29 checks (h8f1); release run PASS, 30 checks (h8r1) |
| `clk` at SS 0.63 V 100 C, both modes, every corner | 1.0 GHz (2.0: 1.2 GHz) | 1,000 ps, setup +22.1 ps | 833 ps, setup +19.7 ps | 1,000 ps, setup +15.6 ps |
| hold at FF | closed, 6 ps for a flat top | +8.98 ps | +9.35 ps | +8.88 ps |
| ports and clocks | APB 100 MHz asynchronous; port budgets 400, 450 ps, APB 5 ns | met; 0 unlisted crossings (r5) | met at 833 ps; crossings pass | met; crossings pass (h8f1) |
| scan | 20 chains within 10%, shift at 100 MHz | 20 chains of 832 to 834 flops, all shift | 20 chains of 832 to 833 flops, all shift | 20 chains of 999 to 1,000 flops, all shift |
| throughput, writes of 128 B or more: sustained, in with a class held | 1 beat per cycle | 1.000, 1.000 | 1.000, 1.000 at 833 ps | 1.000, 1.000 |
| release latency | at most 12 cycles | 8 cycles | 8 cycles | 8 cycles |
| size | about 50,000 cells (four classes) | 50,874 at synthesis | 50,873 at synthesis, 833 ps | 62,727 at synthesis, eight classes (bound 126,000) |
| outline, utilization | 46% at the start, no growth after RTL freeze | 519.426 x 131.760 um, 46.1% at the start (r5) | the same outline and pins, 46% at the start | 536.058 x 136.080 um from the netlist frozen at 7e3ab17, 46.0% at the start |
| SLVT share | at most 25% | 1.3% | 3.6% | 2.1% |
| static IR drop, core | 3% | VDD 2.48%, VSS 2.06% | VDD 2.53% | VDD 2.24%, VSS 2.44% |
| sensor supply | 14 mV | 12.60 mV | 11.37 mV | 9.96 mV |
| sensor | middle third, 5 um keep-out, no routing over it | x = 248 to 272 um; checks pass (r5) | floorplan check passes (rel8) | x = 248 to 272 um; floorplan check passes (h8c1) |
| clock slew at registers, TT | at most 60 ps | 30.5 ps | 31.9 ps | 26.6 ps |
| port register skew | within 50 ps of the mean (2.0: 41.7 ps) | 21.3 ps | 25.8 ps | 35.7 ps |
| DRC, LVS | no error beyond a stock block's; clean | 0 judged markers; pass | 0 judged markers; pass | 0 judged markers; pass |
| workload power, TT | | 162.3 mW, idle 132.9 mW | 192.6 mW, idle 159.0 mW | 164.7 mW, idle 135.4 mW |
| cell leakage at SS | 1.3: at most 660 uW | 343 uW | 494 uW | 461 uW |
| hand-off views | GDS, netlist, SPEF, LEF, Liberty, SDC, sensor views, pin orders | `handoff/release_1.3/` | `handoff/release_2.0/` | `handoff/release_3.0/` (read-back at FF open) |
| source | | runs pw4, pa3 (commit 8563aa5), pw5 (b277656); release commit fbdb7ab, rebuilt in rel8 and rel9 | runs fr1, fp1 (5fcbc97), fr2, frel2 (66fceeb); release commit 3d577a5, rebuilt in rel8 and rel9 | runs h8f1 (3cbfc0b), h8c1, h8pw1 (3ae2d4f), h8r1 (41b9189); release commit 8e33b1f, rebuilt in rel9 |

Power, IR and sensor figures are estimates on the SRAMs' abstract models.
Every run is in [runs/runs.rst](runs/runs.rst).

## Closed and open

Closed:

- Release 3.0: eight classes at 1.0 GHz in the derivative's own outline,
  SIGNOFF PASS with the bench, coverage, mutants and gate-level runs at
  eight classes, and every project check but the one below.
- Releases 1.0, 1.1, 1.2, 1.3 and 2.0 signed off with SIGNOFF PASS, and
  rebuilt byte for byte from a clean checkout with release 3.0 (run rel9,
  162 minutes, every level SIGNOFF PASS).
- Release 2.0: 1.2 GHz at SS in both modes on release 1.3's outline and
  pins; its bench, coverage, mutants and gate-level runs at 833 ps.
- The testbench passes at every core period from 0.80 to 1.0 ns on
  releases 1.0 to 1.2, and four planted faults fail it (run bf1).
- Release 1.3: cell leakage at SS down 69% with timing no worse, and the
  power breakdown.
- Synchronizer MTBF at SS: at least 8.3e5 years (2.0) and 9.3e10 years
  (1.3), without local variation.

Open:

- 3.0: the hand-off constraints keep the reference register of SS, which
  lies 10.4 ps from the mean arrival at FF, so the read-back at FF misses
  its bounds (10 ps setup, 4 ps hold) by 0.4 and 6.4 ps (signoff/pending).
- 3.0: cell leakage at SS is 461 uW against release 1.3's 343 uW.
- 3.0: a held class with one-beat writes fills its 256-entry window after
  about 252 writes, and the input then runs at 0.70 beat per cycle.
- 3.0: the bench prints no count for the deficit refill, the balance rule
  or writes per class, and six sweep checks never run (as in 2.0).
- 2.0: six conditional checks of the bench's sweeps never run at any period.
- 2.0: the bench's crossing window after a core reset and the G3 budgets
  are kept in cycles (6.4 ns and 21 cycles to spare at 0.80 ns).
- 2.0: cell leakage at SS is 494 uW against release 1.3's 343 uW.
- 1.3: hand-off constraints read back at FF with output setup 11.4 ps
  under the project's (bound raised to 12 ps for this level).
- 1.3: the power breakdown's slack bins can differ from sign-off's at the
  ports (run pa2).
- 1.3: the sensor's 0.5 mW is counted twice, so power and IR are 0.5 mW
  pessimistic.
- 1.3: the clock tree (96.8 uW at SS) and 890 SLVT cells (54.3 uW) wait
  for a base revision.
- 1.2: the spare-cell level moved 71 neighbour nets (run sp3).
- 1.2: review H2's reset pulse rests on gate order and the equivalence
  proof, since simulation has no delays.
- 1.2: the edge model and the directed cases read the interface alike.
- 1.1: no drawn mutant fell in the function-mask lines (hand mutants of
  each FMASK term were caught).
- 1.1: one check of model case M11 cannot fail, as the scoreboard reports
  first.
- 1.1: the messages model takes the FMASK crossing as one step, with one
  vector and no resets.
- 1.0: mutants 21 (allowed by the interface) and 98 (equivalent) survive.
- 1.0: a held class with one-beat writes can slow the input to 0.86 beat
  per cycle.
- 1.0: the test top was not shown failing on a model with input drivers,
  which the router's model writer leaves out.
- 1.0: the flow leaves `test_mode` free, so its repair sees a path from
  `rst_n` to `tx_valid` that sign-off holds off.

## Building and testing

The test command is

    make ci

It runs `scripts/ci_checks.sh`: the reference model's tests, the sign-off
command's function checks (lock, design, the twelve testbench runs,
coverage, mutants) on the sources of releases 1.0, 1.1 and 1.2 (patches
from `eco/`), the testbench in the four-state simulator and at every core
period, synthesis, the flow through placement with its check, the
equivalence check of the placed netlist against the RTL, the early
sign-off runs on the placed DEF and on every later level's synthesized
netlist, the lock checks of releases 1.3 and 2.0, the grade's sources
(checked to be release 1.2's RTL) and synthesis at 833 ps, the floorplan
and scan check, the Vt mix, a scan shift through all 20 chains and a
four-state reset check. For release 3.0 it makes the derivative's sources,
synthesizes and places them, and runs the lock check, the early sign-off
and the floorplan and scan check on its placed design. The released
benches run there at 0.833 and 1.0 ns. `.ci/run` installs what it needs and
calls it.

`make signoff` rebuilds releases 1.0 to 1.3, the spare-cell level and
release 2.0 from a clean checkout, in that order, with release 3.0 beside
them, and signs off each with the project's checks (`make signoff-fmask`,
`signoff-spares`, `signoff-alarm`, `signoff-power`, `signoff-fast` and
`signoff-hif8` run one level each; the MTBF steps need ngspice). Other
targets: `make synth`, `make place`, `make final`, `make early`,
`make equivalence`, `make handoff`, `make bench`, `make bench-sim`,
`make bench-all-periods`, `make scan-shift`, `make reset-xcheck`, and for
release 3.0 `make hif8-sources`, `hif8-synth`, `hif8-place`,
`hif8-early`, `hif8-layout`, `hif8-recovery` and `hif8-handoff`. Each release's own targets are in its section of
[doc/releases.rst](doc/releases.rst). The build folder is `build/`.

## Tools

- `signoff`, the machine's sign-off command, configured in `signoff/`.
- Synthesis, the router, the simulator and the equivalence checker: their
  versions and which runs each step are in [tools/README.rst](tools/README.rst).
- OpenROAD and OpenROAD-flow-scripts (ASAP7), Verilator, KLayout, Python 3
  with pytest and NumPy, rumur, and ngspice with the kit's BSIM-CMG model.

Folders: `rtl/`, `models/` (SRAM and sensor models), `tb/`, `model/`,
`tests/` (cases, planted faults), `constraints/`, `views/`, `handoff/`,
`flow/`, `scripts/` (the project's checks), `eco/` (patches, level
makefiles), `signoff/`, `doc/` and `runs/` (run records).
