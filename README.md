# Mirfak-HIF host write engine

Mirfak-HIF is the host write engine of one PCIe Gen5 x16 port of a 400G
SmartNIC. It takes placement, completion and interrupt writes from the packet
core on one 512-bit channel, stages their payload in a 32 KB buffer, and sends
them to the PCIe controller as memory write TLPs: data writes of different
traffic classes out of order, completions and MSI-X interrupts only after
every earlier data write has been accepted. It is one flat ASAP7 block at
1.0 GHz with 21 SRAMs and a thermal and droop sensor macro, in a 4:1 strip
between the packet core (north) and the controller (south).

![Routed layout, run r3](runs/r3_final.png)

The block signs off: the whole sign-off of run r3, in both modes at SS, TT
and FF, gives SIGNOFF PASS, and the project's own checks pass on its final
layout. The RTL is frozen at commit 36179d8 with the outline below, which
never grows after this. Two testbench mutants survive (see the
specification, section Testbench).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | setup met, worst +25.8 ps, both modes, every corner | r3, 459f602 |
| hold | closed, FF | worst +9.5 ps at FF | r3 |
| sustained throughput | 1 beat per cycle | 1.000 beat per cycle | bench workload, 36179d8 |
| release latency without contention | at most 12 cycles | 8 cycles | bench latency, 36179d8 |
| size | about 50,000 cells | 50,014 cells at synthesis, four classes | r3, 36179d8 |
| starting utilization | 46% | 46.0% (50.8% routed) | r3 |
| outline | 4:1, fixed at RTL freeze | die 519.426 x 131.760 um (68,440 um2), core 517.266 x 129.600 um | r3 |
| SLVT share | at most 25% of cells | 2.3% routed | r3 |
| scan | 20 chains within 10% | 20 chains of 828 to 829 flops, all shift their pattern | r3 |
| clock slew at registers, TT | at most 60 ps | 24.5 ps | r3 |
| port register skew | within 30 ps of the mean | 23.4 ps | r3 |
| static IR drop | 3% core | VDD 2.47%, VSS 2.09% (estimate) | r3 |
| sensor supply | 2% (14 mV), drop plus ground rise | 12.56 mV (estimate) | r3 |
| DRC | no class of error beyond a stock block's | 0 judged markers | r3 |
| LVS | clean | pass | r3 |
| clock-domain crossings | every one listed with its scheme | pass, 0 unlisted | r3 |
| power (workload, TT) | | 163.1 mW (estimate) | r3 |

Run r3 is the layout of commit 459f602, which froze the outline, with the
netlist of the frozen RTL (commit 36179d8). Its record is
[runs/r3_signoff_pass.rst](runs/r3_signoff_pass.rst). A `make signoff` from
a clean checkout (run rel) rebuilt the same final layout byte for byte and
passed again. Figures that involve the SRAMs rest on their abstract models and are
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

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off and the project's own checks on the final layout (scan shift,
four-state reset check, Vt mix, floorplan and scan targets, clock trees,
sensor supply) and writes the hand-off views to `build/handoff/`: GDS,
netlist, SPEF, SDC, the abstract LEF, a Liberty model for each corner, the
sensor's views and both pin orders. It takes about half an hour. Other
targets: `make synth`, `make place`, `make final`, `make early`,
`make equivalence`, `make check-floorplan`, `make clock-report`,
`make check-sensor-supply`, `make handoff`, `make bench`, `make bench-sim`,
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
