Mirfak-HIF spare cells
======================

Releases 1.0 and 1.1 carry no spare cells, so a fix after tape-out would need
new base layers. Level ``hif_spares`` adds a spare-cell population to release
1.1's routed database, so that later fixes can be made in metal alone.
Release 1.2 then uses it for the sensor alarm enable (Mirfak-HIF interface,
section Registers). The population is added by ``flow/eco_spares.tcl`` as an
ECO: no resynthesis, no new placement of the release's cells and no new
clock tree.

Cell mix
--------

The mix follows the fixes that this design is most likely to need: a
missing term or a wrong polarity in the control logic of the register block,
the arbiter, the completion unit and the retirement window; a mux select or
a compare that is off by one condition; an extra state bit or pipeline stage
in either clock domain; and a hold or slew repair on a net that was extended
by such a fix.

=================  =====================  =========  ===================================================
function           cell                   per        reason
                                          cluster
=================  =====================  =========  ===================================================
two-input NAND     NAND2x1                3          any missing AND or OR term, in either polarity
two-input NOR      NOR2x1                 3          the same, and inverting gates build larger terms
AND-OR             AO22x1                 1          a 2:1 mux, or an added term beside an existing one
OR-AND             OA22x2                 1          a 2:1 mux of inverted data, or a gated enable
XOR                XOR2x1                 1          a compare, a parity or a polarity that a bit selects
inverter           INVx1                  3          polarity, and the select of a mux
buffer             BUFx4f                 1          reaches across a cluster, or adds hold delay
flop               SDFHx1                 2          a state bit or a stage, on the nearest clock leaf
tie high           TIEHIx1                1          a constant 1 for a changed gate
tie low            TIELOx1                1 or 2     holds every spare input, one for the gates and one
                                                     for the flops
=================  =====================  =========  ===================================================

All spares are of the LVT flavour that the design's flops and most of its
logic use, so that a fix keeps the timing of the logic it joins.

Count and pattern
-----------------

We place 34 clusters (run sp2 in runs/runs.rst): 26 on a grid and 8 at the
control units.

- The grid has columns 40 um apart, with one cluster in each column on the
  strip below the macro row and one on the strip above it, and one in the
  channel between the macro columns where the channel is wide enough
  (only at x = 141 um). Columns whose point falls inside a keep-out are
  skipped.
- The control clusters sit at the medians of the register positions of
  their units: three in the register block at the east end, two at the
  issue arbiter, two at the completion unit and one at the retirement
  window.
- No spare lies inside a macro's halo or the sensor's 5 um keep-out. The
  release's congestion map (run r5) shows the densest buses on the south
  strip at x = 215 to 236, 278 to 292 and 318 to 332 um, where the window
  buffers and the transmit path cross it. These three corridors are kept free
  of spares as well.

In all, 585 cells are added: 526 spares (50 flops and 476 gates and tie-high
cells) and 59 tie-low cells. That is 1.0% of release 1.1's 50,982 cells, or
1.1% with the tie cells, and 64 um² of cell area (0.6% of the cells' area).

Each cell takes the place of fill cells near its cluster's centre, within
12 um of it. Only the fill cells under a spare are removed (681 of them),
and only the gaps that they leave are filled again, so every other fill cell
stays where it was. Names give the cluster and the function, such as
``spare_regs_1_nand2_0`` or ``spare_grid_north_7_flop_pclk_1``.

Ties, clocks and scan
---------------------

- Every spare input is tied to a tie-low cell of its own cluster. Outputs are
  left open. A NAND, NOR, AND-OR or OR-AND gate, an inverter, a buffer or an
  XOR with its inputs at 0 drives a constant, so no spare gate toggles in
  function or in shift.
- Spare flops hang on the nearest ungated leaf of their clock, so that a
  later change needs no clock wiring. A cluster takes a flop of each clock
  whose leaf sinks lie within 30 um of its centre, two of the one clock
  where only one is near, and none where neither is. Nine clusters have no
  flop, in the west where the stage memories leave no registers nearby and
  at the east end of the strips. 44 flops are on ``clk`` leaves and 6 on
  ``pclk`` leaves near the register block.
- A spare flop's D, SE and SI pins are tied low, so it holds 0 from its
  first clock edge on, in function and in shift.
- Spare flops stay out of the 20 scan chains, which keep 832 to 834 flops.
  A flop that a later change puts to use joins the nearest chain of its
  clock by metal, after the nearest chained flop of its own leaf. This
  keeps the chains' lengths unless a spare is used, and keeps the spares
  from toggling in shift.

What it costs
-------------

From sign-off of release 1.1 (run e6) and of ``hif_spares`` (run sp2). The
flops on the clock leaves are the only load the spares add to a timed net.

=========================  ==============  ==============
figure                     release 1.1     hif_spares
=========================  ==============  ==============
setup, worst (SS)          +27.5 ps        +27.5 ps
hold, worst (FF)           +6.43 ps        +6.45 ps
clock slew, worst (TT)     27.0 ps         30.5 ps
port skew, clk (SS)        21.42 ps        21.47 ps
power (TT, workload)       163.8 mW        163.9 mW
cell area                  11,572 um²      11,636 um²
=========================  ==============  ==============

The worst clock slew moves to the spare flop ``spare_completion_0_flop_clk_1``,
which hangs 27 um from the other sinks of its leaf. It stays well inside the
60 ps limit.

Using a spare
-------------

A metal-only change finds its spares by name and checks that each is free:
all inputs on a ``spare_*_tielo_*`` net and the output open. It moves the
inputs that it needs from the tie net to the new nets and leaves the rest
tied. The tie nets and every net whose pins change are routed anew on M2 to
M5, with every other wire held. Release 1.2's ``flow/eco_alarm_enable.tcl``
works this way.
