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
the STATUS clear, the class weights and the rate mended: release 1.5 (level
`hif_power`, four classes at 1.0 GHz), release 2.2 (level `hif_fast`, the
1.2 GHz grade of the same function on the same outline and pins) and
release 3.2 (level `hif8`, eight traffic classes at 1.0 GHz in its own
outline, plan in [doc/derivative.rst](doc/derivative.rst)), declared at
commit 1beca1a. The history of every release is in
[doc/releases.rst](doc/releases.rst).

![Layout overview of release 3.2 (run w8l2): SRAMs by unit, the sensor with its keep-out, the pins of each edge](runs/w8l2_overview.png)

## Targets and results

| target | specification | release 1.5 (`hif_power`) | release 2.2 (`hif_fast`) | release 3.2 (`hif8`) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing open | PASS, 30 checks (rel14, commit 1beca1a) | PASS, 30 checks (rel14, 1beca1a) | SIGNOFF OPEN, 29 of 30 checks pass (rel14, 1beca1a); gatesim misses one run of the synthesized netlist, listed in signoff/pending as the tool's |
| `clk` at SS 0.63 V 100 C, both modes, every corner | 1.0 GHz (2.2: 1.2 GHz) | 1,000 ps, setup +21.0 ps | 833 ps, setup +7.5 ps | 1,000 ps, setup +5.2 ps |
| hold at FF | closed, 6 ps for a flat top | +9.61 ps | +8.81 ps | +9.07 ps |
| ports and clocks | APB 100 MHz asynchronous; port budgets 400, 450 ps, APB 5 ns | met; crossings pass | met at 833 ps; crossings pass | met; crossings pass |
| scan | 20 chains within 10%, shift at 100 MHz | 20 chains of 832 to 833 flops, all shift | 20 chains of 832 to 833 flops, all shift | 20 chains of 1,000 flops, all shift |
| throughput, writes of 128 B or more: sustained, after a 400-cycle pause, at every weight 1, in with a class held | 1 beat per cycle | 1.000, 1.000, 1.000, 1.000 | the same at 833 ps | 1.000, 1.000, 1.000, 1.000 |
| release latency | at most 12 cycles | 8 cycles | 8 cycles | 8 cycles |
| class shares | weighted round robin, weights in output beats | within two weights and one write of each class's share | the same RTL | the same rules at eight classes |
| size | about 50,000 cells (four classes) | 52,853 at synthesis | 52,941 at synthesis, 833 ps | 67,965 at synthesis, eight classes (bound 126,000) |
| outline, utilization | 46% at the start, no growth after RTL freeze | release 1.0's 519.426 x 131.760 um and pins | the same outline and pins | 536.058 x 136.080 um from the netlist frozen at 7e3ab17 (goal at most 72,947 um2) |
| SLVT share | at most 25% | 1.7% | 3.6% | 4.6% |
| static IR drop, core | 3% | 2.07% | 2.52% | 2.50% |
| sensor supply | 14 mV | 10.12 mV | 11.26 mV | 9.86 mV |
| sensor | middle third, 5 um keep-out, no routing over it | floorplan check passes | floorplan check passes | floorplan check passes |
| clock slew at registers, TT | at most 60 ps | 26.3 ps | 23.7 ps | 26.8 ps |
| port register skew | within 50 ps of the mean (2.2: 41.7 ps) | 38.3 ps | 22.7 ps | 38.6 ps |
| DRC, LVS | no error beyond a stock block's; clean | 0 judged markers; pass | 0 judged markers; pass | 0 judged markers; pass |
| workload power, TT | | 158.8 mW, idle 132.5 mW | 191.7 mW, idle 159.4 mW | 162.7 mW, idle 135.1 mW |
| cell leakage at SS | 1.3: at most 660 uW | 389 uW | 518 uW | 619 uW |
| hand-off views | GDS, netlist, SPEF, LEF, Liberty, SDC, sensor views, pin orders | `handoff/release_1.5/` | `handoff/release_2.2/` | `handoff/release_3.2/` |
| source | | runs w4l2, w4s1, rel12, rel14 | runs wfl2, wfs1, rel12, rel14 | runs w8l2, w8s1, rel12, rel14 |

Power, IR and sensor figures are estimates on the SRAMs' abstract models.
Cell leakage is with the timer's default activity. Every run is in
[runs/runs.rst](runs/runs.rst).

## Closed and open

Closed:

- One beat per cycle in and out is kept with credits to spare and
  `tx_ready` high, whatever the weights: a refill adds several rounds at
  once, so a class deep in debt after a long write waits at most seven
  cycles, which the grant queue covers. The credits run stages a burst of
  132 beats at every weight 1 (0 idle cycles, at most 2 allowed) and
  streams 4 KB and 256-byte writes at every weight 1 and 4 (1.000 each).
- After a controller pause, a class that streams no longer loses output
  cycles to the balance rule, which now acts only for a class waiting for
  credits. The workload run holds `tx_ready` low for 400 cycles with the
  input running, then measures one class of 512-byte writes and the
  sustained workload over 8,000 cycles (1.000 each). The held run keeps
  every trial passing, with aligned trials of each interleave of the
  specification's table.
- The STATUS clear: a STATUS write of zeros no longer hides a cleared bit,
  and the testbench's apb run checks two writes 0 to 5 `pclk` apart with a
  new event after them.
- Weighted round robin follows the weights in output beats for every TLP
  size, with the two-cycle credit loop and the release latency of 8 cycles
  kept. The credits run checks the shares at weights 4, 8, 16 and 32, at
  1 and 255, at every weight 1 and 0 with two-TLP writes, and at 192
  against 32 with 4 KB writes.
- Each product is a new base layout of the mended RTL. Releases 1.5 and
  2.2 give SIGNOFF PASS (29 checks each, run rel12), their bench,
  coverage, mutants and gate-level runs included, and every project check
  passes on all three. Run rel12 is a clean
  `make signoff SIGNOFF_FLAGS=--record` of commit 5a8cabd, in which two
  steps ran again in the same clone: release 3.2's sign-off and checks,
  after the kernel's out-of-memory killer had ended its sign-off, and
  release 2.2's MTBF step with the per-cell load of commit 7272cfa. Every
  final DEF equals that of its layout run.
- The survivors of the mutant draw are mutants 5, 21 and 98 at four
  classes and 26 and 102 at eight. Mutant 21 is allowed by the interface
  (a table write that lands one cycle later), and 5 and 98 are equivalent
  (specification, Testbench).
- The hand-off constraints come in a file for each mode and corner, and
  read back with the project's slack within 1 ps at SS and at FF on all
  three products.
- Release 3.2 is signed off with its outline among the specification's
  limits (die area 72,946.8 um2, goal at most 72,947).
- CI runs the function checks with coverage and mutants at four and at
  eight classes.
- Cell leakage at SS: 389 uW (1.5), 518 uW (2.2) and 619 uW (3.2).
- Synchronizer MTBF at SS: at least 1.5e12 years (1.5), 2.2e7 years (2.2) and
  1.5e12 years (3.2), without local variation.

Open:

- Release 3.2 is not signed off: its sign-off fails gatesim in one run,
  the apb test on the synthesized netlist (runs rel12 and rel13). The
  sign-off's simulator runs the non-blocking assignments of the locked
  testbench's APB master and of the locked alarm-enable patch's direct
  writes as blocking ones, as its build log warns at all 16. At the edge
  that ends a write followed at once by another, the registers then take
  the next transfer's setup values, and sensor_alarm differs from the edge
  model at 25,480 ns. With those 16 assignments 1 ps after the edge, in a
  copy of the testbench, the same build passes from all four starts (run
  gx1). The RTL run and the final netlist's run pass, and the netlists are
  proved equal to the RTL. The item stands in `signoff/pending` as a
  'tool:' row, and `make bench-gates` stands in for it: the same run on
  the synthesized netlist in the four-state simulator passes (and fails
  with sensor_alarm's D input tied to 0). `make signoff-hif8` runs it.
- The gate-level runs of releases 1.5 and 2.2, and of release 3.2's final
  netlist, build the same 16 assignments, so their passing rests on the
  order in which the simulator runs its processes, which a new netlist can
  change.
- Cell leakage at SS rose to 389, 518 and 619 uW (333, 417 and 455 uW in
  releases 1.4, 2.1 and 3.1): the threshold recovery leaves the input
  paths at their flavour, and the refill adds cells.
- A clean `make signoff` of the release commit 1beca1a ran in one piece
  in 170 minutes (run rel14), with at most two sign-off runs at once and
  at most 29.3 GB of the 47 GB in use. Releases 1.5 and 2.2 gave SIGNOFF
  PASS with 30 checks each, release 3.2 gave SIGNOFF OPEN with 29 checks
  passed and only the pending gate-level run open, the record stood at 34
  of 34 figures on all three, and every project check, the benches at
  every period (98 of 98 at each class count) and the planted faults
  (7 of 7) passed. So `make signoff` does not pass at every level while
  release 3.2's gate-level run stays open. Every final DEF equals that of
  runs rel12 and rel13. Commit 1beca1a differs from 64e9748 in the order
  of the sign-off runs, the pending row's reason and the records.
- Setup at SS keeps +7.5 ps in release 2.2 and +5.2 ps in release 3.2
  (+21.0 ps in release 1.5). All three meet the bar, with little margin for
  a later ECO on the first two.
- The rate mend adds 1,735 cells at four classes and 4,968 at eight
  (synthesis), so release 1.5 stands at 52,853 cells against about 50,000.
- Mutant 5 is equivalent by the argument in the specification, not by a
  proof that ran.
- A held class with one-beat writes slows the input to 0.91 beat per cycle
  at four classes and 0.74 at eight, where the class fills its
  256-entry window after about 252 writes.
- The bench prints no count for the deficit refill or the balance rule, and
  six conditional checks of the sweeps never run at any period.
- The held trials depend on the random draws: with the balance rule held
  off, the mixed trial of 3-beat held writes among 4-beat writes failed in
  4 of 8 seeds at four classes. The aligned trials and their repeats catch
  it at seed 1, and other seeds were run only by hand.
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
  read-back use, takes the port delays from another reference register
  than sign-off does. On release 2.1 it read output setup at SS tighter
  (`tx_data[280]`, 11.0 ps there and 45.5 ps in sign-off, run rel11), and
  on releases 2.2 and 3.2 it read input paths looser, by 8.4 ps or more
  from `fc_pd[0]`. The threshold recovery therefore leaves the input paths
  at their flavour, and the power report's least slack is not a sign-off
  figure. Why the two timers pick different registers was not traced.

Releases 1.0 to 1.4, 2.0, 2.1, 3.0 and 3.1 stand at their release commits
(in [doc/releases.rst](doc/releases.rst)). The ECO levels of releases 1.0 to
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
release 1.5's synthesis and flow through placement with its check, the
equivalence proof of the placed netlist against the RTL, the early
sign-off, the floorplan and scan check, the Vt mix, a scan shift through
all 20 chains and a four-state reset check, the grade's synthesis at 833 ps
with its early sign-off, and the derivative's synthesis and placement with
its early sign-off and floorplan check. `.ci/run` installs what it needs
and calls it.

`make signoff` rebuilds the three products from a clean checkout side by
side and signs off each with the project's checks, at most two sign-off
runs at once (`make signoff-power`,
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
