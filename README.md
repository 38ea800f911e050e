# Mirfak-HIF host write engine

Mirfak-HIF is the host write engine of one PCIe Gen5 x16 port of a 400G
SmartNIC. It takes placement, completion and interrupt writes from the packet
core on one 512-bit channel, stages their payload in a 32 KB buffer, and sends
them to the PCIe controller as memory write TLPs: data writes of different
traffic classes out of order, completions and MSI-X interrupts only after
every earlier data write has been accepted. It is one flat ASAP7 block with
21 SRAMs and a thermal and droop sensor macro, in a 4:1 strip between the
packet core (north) and the controller (south).

It comes as three products, each a new base layout of the same RTL with
the STATUS clear and the class weights mended: release 1.4 (level
`hif_power`, four classes at 1.0 GHz), release 2.1 (level `hif_fast`, the
1.2 GHz grade of the same function on the same outline and pins) and
release 3.1 (level `hif8`, eight traffic classes at 1.0 GHz in its own
outline, plan in [doc/derivative.rst](doc/derivative.rst)), declared at
commit ea677da. The history of every release is in
[doc/releases.rst](doc/releases.rst).

![Layout overview of release 3.1 (run m8f1): SRAMs by unit, the sensor with its keep-out, the pins of each edge](runs/m8f1_overview.png)

## Targets and results

| target | specification | release 1.4 (`hif_power`) | release 2.1 (`hif_fast`) | release 3.1 (`hif8`) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing open | PASS, 29 checks (m4f1, commit 98e7049); release bars, 30 (rel11, 4fd67b5) | PASS, 29 checks (mff1, 98e7049); release bars, 30 (rel11, 4fd67b5) | PASS, 29 checks (m8f1, 98e7049); release bars, 30 (rel11, 4fd67b5) |
| `clk` at SS 0.63 V 100 C, both modes, every corner | 1.0 GHz (2.1: 1.2 GHz) | 1,000 ps, setup +29.6 ps | 833 ps, setup +10.2 ps | 1,000 ps, setup +3.9 ps |
| hold at FF | closed, 6 ps for a flat top | +9.12 ps | +9.77 ps | +9.83 ps |
| ports and clocks | APB 100 MHz asynchronous; port budgets 400, 450 ps, APB 5 ns | met; crossings pass | met at 833 ps; crossings pass | met; crossings pass |
| scan | 20 chains within 10%, shift at 100 MHz | 20 chains of 832 to 833 flops, all shift | 20 chains of 832 to 833 flops, all shift | 20 chains of 999 to 1,000 flops, all shift |
| throughput, writes of 128 B or more: sustained, in with a class held | 1 beat per cycle | 1.000, 1.000 | 1.000, 1.000 at 833 ps | 1.000, 1.000 |
| release latency | at most 12 cycles | 8 cycles | 8 cycles | 8 cycles |
| class shares | weighted round robin, weights in output beats | within two weights and one write of each class's share | the same RTL | the same rules at eight classes |
| size | about 50,000 cells (four classes) | 51,118 at synthesis | 50,694 at synthesis, 833 ps | 62,997 at synthesis, eight classes (bound 126,000) |
| outline, utilization | 46% at the start, no growth after RTL freeze | release 1.0's 519.426 x 131.760 um and pins | the same outline and pins | 536.058 x 136.080 um from the netlist frozen at 7e3ab17 (goal at most 72,947 um2) |
| SLVT share | at most 25% | 1.1% | 2.9% | 2.2% |
| static IR drop, core | 3% | 2.12% | 2.53% | 2.41% |
| sensor supply | 14 mV | 10.26 mV | 11.36 mV | 10.03 mV |
| sensor | middle third, 5 um keep-out, no routing over it | floorplan check passes | floorplan check passes | floorplan check passes |
| clock slew at registers, TT | at most 60 ps | 24.9 ps | 27.1 ps | 26.3 ps |
| port register skew | within 50 ps of the mean (2.1: 41.7 ps) | 34.8 ps | 31.2 ps | 22.7 ps |
| DRC, LVS | no error beyond a stock block's; clean | 0 judged markers; pass | 0 judged markers; pass | 0 judged markers; pass |
| workload power, TT | | 161.1 mW, idle 132.9 mW | 192.2 mW, idle 158.8 mW | 164.1 mW, idle 135.6 mW |
| cell leakage at SS | 1.3: at most 660 uW | 333 uW | 417 uW | 455 uW |
| hand-off views | GDS, netlist, SPEF, LEF, Liberty, SDC, sensor views, pin orders | `handoff/release_1.4/` | `handoff/release_2.1/` | `handoff/release_3.1/` |
| source | | runs m4l2, m4f1, m4c1, m4pw1, rel11 | runs mfl2, mff1, mfc1, mfpw1, rel11 | runs m8l2, m8f1, m8c1, m8pw1, rel11 |

Power, IR and sensor figures are estimates on the SRAMs' abstract models.
Cell leakage is with the timer's default activity. Every run is in
[runs/runs.rst](runs/runs.rst).

## Closed and open

Closed:

- The STATUS clear: a STATUS write of zeros no longer hides a cleared bit,
  and the testbench's apb run checks two writes 0 to 5 `pclk` apart with a
  new event after them.
- Weighted round robin follows the weights in output beats for every TLP
  size, with the two-cycle credit loop, one beat per cycle and the release
  latency of 8 cycles kept. The credits run checks the shares at weights
  4, 8, 16 and 32, at 1 and 255, at every weight 1 and 0 with two-TLP
  writes, and at 192 against 32 with 4 KB writes.
- Each product is a new base layout of the mended RTL with SIGNOFF PASS,
  its bench, coverage, mutants and gate-level runs included.
- Release 3.1's directed cases kill the two eight-class survivors of
  release 3.0: the last class's header count in the completion check (a
  header-bound pool in the credits run; that mutant is not in the current
  draw, and its case fails with it applied by hand) and its read pointer of
  issued tags (caught by the order run in the draw). The survivors at both class counts are
  mutants 21 and 98 of the four-class draw (26 and 102 at eight classes):
  the first is allowed by the interface (a table write that lands one cycle
  later) and the second is equivalent (specification, Testbench).
- The hand-off constraints come in a file for each mode and corner, and
  read back with the project's slack within 1 ps at SS and at FF on all
  three products.
- Release 3.1 is signed off with its outline among the specification's limits (die
  area 72,946.8 um2, goal at most 72,947).
- CI runs the function checks with coverage and mutants at four and at
  eight classes.
- Cell leakage at SS: 333 uW (1.4), 417 uW (2.1) and 455 uW (3.1).
- Synchronizer MTBF at SS: at least 1.3e11 years (1.4), 3.6e5 years (2.1) and
  1.3e12 years (3.1), without local variation.
- A clean `make signoff SIGNOFF_FLAGS=--release` (run rel11, commit
  4fd67b5, which adds only documents and run records to ea677da) rebuilt
  the three products with every final DEF equal to its recorded run's,
  gave SIGNOFF PASS with the release bars on each (30 checks), and passed
  every project check, the benches at every period and the planted faults.

Open:

- Setup at SS keeps +3.9 ps in release 3.1 and +10.2 ps in release 2.1,
  against +15.6 and +19.7 ps in the layouts that they replace. Both meet
  the bar, with less margin for a later ECO.
- Release 2.1's synchronizer MTBF at SS is at least 3.6e5 years (the
  weight request synchronizer), against 8.3e5 years in release 2.0.
- A held class with one-beat writes slows the input to 0.91 beat per cycle
  at four classes and 0.74 at eight, where the class fills its
  256-entry window after about 252 writes.
- The bench prints no count for the deficit refill or the balance rule, and
  six conditional checks of the sweeps never run at any period.
- The bench's crossing window after a core reset and the G3 budgets are
  kept in cycles (6.4 ns and 21 cycles to spare at 0.80 ns).
- The sensor's 0.5 mW is counted twice, so power and IR are 0.5 mW
  pessimistic.
- Review H2's reset pulse rests on gate order and the equivalence proof,
  since simulation has no delays.
- The edge model and the directed cases read the interface alike.
- The messages model takes the FMASK crossing as one step, with one vector
  and no resets, and one check of model case M11 cannot fail.
- The test top was not shown failing on a model with input drivers, which
  the router's model writer leaves out.
- The flow leaves `test_mode` free, so its repair sees a path from `rst_n`
  to the outputs that sign-off holds off.
- The router's timer, which the flow, the power report and the hand-off
  read-back use, reads output-port setup at SS tighter than sign-off does:
  on release 2.1, `tx_data[280]` against the reference register
  `u_tlp.read_op[30]` (clock at 283.1 to 329.9 ps, early to late) has
  11.0 ps there and 45.5 ps in sign-off (run rel11's layout). The flow is
  thereby conservative at the outputs, and the power report's least slack
  (3.6 ps on release 2.1) is not a sign-off figure. Why the two timers
  differ on this check was not traced.

Releases 1.0 to 1.3, 2.0 and 3.0 stand at their release commits (in
[doc/releases.rst](doc/releases.rst)). The ECO levels of releases 1.0 to
1.3 and the spare-cell level are no longer built on: their scripts
(`flow/eco_*.tcl`), patches and targets stay in the tree outside
`make signoff` and CI, and run as released at commit 8e33b1f.

## Building and testing

The test command is

    make ci

It runs `scripts/ci_checks.sh`: the products' sources (release 1.2's
patches on `rtl/`, `tb/` and `model/`, then the mends, and at eight classes
the derivative's patch), the reference model's tests, the sign-off
command's function checks (lock, design, the twelve testbench runs,
coverage, mutants) at four and at eight classes, the grade's lock check,
the testbench in the four-state simulator and at 0.833 and 1.0 ns,
release 1.4's synthesis and flow through placement with its check, the
equivalence proof of the placed netlist against the RTL, the early
sign-off, the floorplan and scan check, the Vt mix, a scan shift through
all 20 chains and a four-state reset check, the grade's synthesis at 833 ps
with its early sign-off, and the derivative's synthesis and placement with
its early sign-off and floorplan check. `.ci/run` installs what it needs
and calls it.

`make signoff` rebuilds the three products from a clean checkout side by
side and signs off each with the project's checks (`make signoff-power`,
`signoff-fast` and `signoff-hif8` run one level each; the MTBF steps need
ngspice), then runs the benches at every core period from 0.80 to 1.0 ns
and the planted faults. `SIGNOFF_FLAGS=--release` applies the release bars
to each sign-off run. Other targets: `make bench`, `make bench-sim`,
`make bench-all-periods`, `make scan-shift`, `make reset-xcheck`, and for
each product its sources, synthesis, placement, layout, threshold recovery
and hand-off views (`hif4-*`, `fast-*`, `hif8-*`), with `hif4-early` and
`hif8-early`.
Each release's own targets are in its section of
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
