# Mirfak-HIF host write engine

Mirfak-HIF is the host write engine of one PCIe Gen5 x16 port of a 400G
SmartNIC. It takes placement, completion and interrupt writes from the packet
core on one 512-bit channel, stages their payload in a 32 KB buffer, and sends
them to the PCIe controller as memory write TLPs: data writes of different
traffic classes out of order, completions and MSI-X interrupts only after
every earlier data write has been accepted. It is one flat ASAP7 block at
1.0 GHz with 21 SRAMs and a thermal and droop sensor macro, in a 4:1 strip
between the packet core (north) and the controller (south).

![Placed layout, run p3](runs/p3_place.png)

The block is **not signed off**. The trial netlist is placed and timed; the
clock tree, routing, GDS and the full sign-off run are the next work.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | placed WNS +42.2 ps, TNS 0 (ideal clocks) | p3, 331a7ae |
| hold at FF | closed | not run yet (needs the clock tree) | |
| sustained throughput | 1 beat per cycle | 1.000 beat per cycle | bench workload, 731b6e4 |
| release latency without contention | at most 12 cycles | 8 cycles | bench latency, 731b6e4 |
| size | about 50,000 cells | 48,604 cells, four classes | p3, 331a7ae |
| starting utilization | 46% | 46.0% (48.7% placed) | p3, 331a7ae |
| outline | 4:1, fixed at RTL freeze | 517.7 x 131.5 um die | p3, 331a7ae |
| SLVT share | at most 25% of cells | 0.0% after synthesis | p3, 331a7ae |
| scan | 20 chains within 10% | 20 chains of 811 to 812 flops | p3, 331a7ae |
| static IR drop | 3% core, 2% sensor supply | not run yet | |
| DRC, LVS | no error beyond a stock block's | not run yet | |

Figures that involve the SRAMs rest on their abstract models and are
estimates. The runs are listed in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the sign-off command's function checks
(lock, design, the twelve testbench runs, coverage, mutants), synthesis, the flow
through placement, the equivalence check of the placed netlist against the
RTL, the sign-off command's early run on the placed DEF, and the floorplan
and scan check. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make place`, `make early`, `make equivalence`,
`make check-floorplan`, `make model` (the Murphi models, outside CI) and
`make bench`. The build folder is `build/`.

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
