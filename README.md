# Mirfak-HIF host write engine

Mirfak-HIF is the host write engine of one PCIe Gen5 x16 port of a 400G
SmartNIC. It takes placement, completion and interrupt writes from the packet
core on one 512-bit channel, stages their payload in a 32 KB buffer, and sends
them to the PCIe controller as memory write TLPs: data writes of different
traffic classes out of order, completions and MSI-X interrupts only after
every earlier data write has been accepted. It is one flat ASAP7 block at
1.0 GHz with 21 SRAMs and a thermal and droop sensor macro, in a 4:1 strip
between the packet core (north) and the controller (south).

![Routed layout, run r1](runs/r1_final.png)

The block is **not signed off**. The first full pass (run r1) reached a
routed GDS and ran the whole sign-off in both modes at SS, TT and FF:
setup, clocks, electrical rules, routing, LVS, equivalence, gate-level
simulation, coverage and mutants pass; IR drop, one DRC rule on the M9 bump
pads, one hold endpoint at FF, the clock-domain crossing list and the
structure allowances are open and listed in `signoff/pending`. RTL freeze is
not declared yet.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | setup met, worst +30.6 ps, both modes, every corner | r1, 0d39940 |
| hold | closed, FF | one endpoint -6.4 ps at FF (open) | r1, 0d39940 |
| sustained throughput | 1 beat per cycle | 1.000 beat per cycle | bench workload, 0d39940 |
| release latency without contention | at most 12 cycles | 8 cycles | bench latency, 0d39940 |
| size | about 50,000 cells | 50,528 cells at synthesis, four classes | r1, 0d39940 |
| starting utilization | 46% | 46.0% (48.7% placed) | p3, 331a7ae |
| outline | 4:1, fixed at RTL freeze | 517.7 x 131.5 um die | p3, 331a7ae |
| SLVT share | at most 25% of cells | 3.6% placed | p4, ae21bd8 |
| scan | 20 chains within 10% | 20 chains of 811 to 812 flops, all shift their pattern | p4, ae21bd8 |
| static IR drop | 3% core, 2% sensor supply | 6.0% VDD, 3.3% VSS (open) | r1, 0d39940 |
| DRC | no class of error beyond a stock block's | 20 markers of M9.W.5 on the bump pads (open) | r1, 0d39940 |
| LVS | clean | pass | r1, 0d39940 |
| power (workload) | | 162.6 mW (estimate) | r1, 0d39940 |

Figures that involve the SRAMs rest on their abstract models and are
estimates. The runs are listed in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the sign-off command's function checks
(lock, design, the twelve testbench runs, coverage, mutants), the testbench
in the four-state simulator, synthesis, the flow through placement with a
check of the placed design, the equivalence check of the placed netlist
against the RTL, the sign-off command's early run on the placed DEF, the
floorplan and scan check, the Vt mix, a scan shift through all 20 chains and
a four-state reset check. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own checks on the final netlist. Other
targets: `make synth`, `make place`, `make final`, `make early`,
`make equivalence`, `make check-floorplan`, `make bench`, `make bench-sim`,
`make scan-shift`, `make reset-xcheck` and `make model` (the Murphi models,
outside CI). The build folder is `build/`.

## Tools

- `signoff`, the machine's sign-off command, configured in `signoff/`.
- Synthesis, the router, the simulator and the equivalence checker, with
  their versions and the steps each runs, in [tools/README.rst](tools/README.rst).
- OpenROAD and OpenROAD-flow-scripts (ASAP7 platform), Verilator, KLayout,
  Python 3 with pytest, and rumur for the protocol models.

## Contents

- `rtl/`: the SystemVerilog RTL, one module per file; `models/`: behavioural
  models of the SRAMs and the sensor.
- `tb/`: the self-checking testbench; `model/`: the Python reference model
  and the Murphi models; `tests/cases/`: directed cases written by the model.
- `constraints/`: constraints for function and shift; `views/`: the sensor's
  abstract and timing view.
- `flow/`: floorplan, pins, power grid, scan and flow settings;
  `scripts/`: the project's own checks.
- `doc/`: the specification, the interface, the design review and the
  integration notes; `runs/`: run records.
