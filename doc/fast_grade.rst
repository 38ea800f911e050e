Mirfak-HIF 1.2 GHz grade
========================

Release 2.0 is a faster grade of the same block: ``clk`` at 1.2 GHz (833 ps)
at SS, 0.63 V, 100 C, with every other target of the specification
unchanged, on release 1.0's outline and with its pins. A chip top can then
take either grade without a change to its floorplan. The function is
release 1.2's, with the MSI-X function mask and the sensor alarm enable in
the netlist from synthesis on. This is a new base layout: synthesis,
floorplan, grid, placement, clock tree and routing are run again, and the
level is ``hif_fast``.

These notes are the plan for the grade. They give the paths of release 1.2
that cannot meet 833 ps and the fix for each, the grid and the clock tree at
the grade's power and period, and how hold cells, spares and thresholds are
handled in the new layout.

What has to get faster
----------------------

At 833 ps every path loses 167 ps. With the 20 ps of margin that the 1.0 GHz
releases kept, every endpoint with less than 187 ps of setup slack at 1.0 GHz
must get faster. In release 1.2's sign-off at SS in function mode (run al3)
that is 1,530 endpoints in 137 groups of registers. The groups below hold the
worst of them.

=============================  ===============================  =========  ========
endpoint group                 worst start                      endpoints  al3 (ps)
=============================  ===============================  =========  ========
``u_stage.leans_bank*``,       ``u_tlp.read_slot``              40         +27.5
``heavy_bank*``,
``class_balance``
``u_arbiter.grant_addr``       ``u_arbiter.debit_class``        63         +29.4
``u_arbiter.tlp_rest``,        ``u_arbiter.head_pop``           47         +30.7
``cover_one``, ``cover_two``
``u_arbiter.deficit``          ``u_completion.out_select``      44         +34.1
``u_tlp.read_op``              ``u_tlp.read_slot``              9          +38.0
``u_arbiter.tlp_addr``         ``u_arbiter.deficit``            109        +49.9
``u_window.tag_room``          ``u_stage.next_tag``             1          +53.9
``u_tlp.queue_head_data``      ``u_completion.out_select``      23         +99.2
``u_tlp.out_read_select``      ``tx_ready``                     13         +103.6
``u_stage.g_free_list``        ``u_tlp.read_slot``              367        +106.6
clock gate enables             ``u_arbiter.deficit``,           31         +88.3 and up
                               ``u_tlp.read_slot``
=============================  ===============================  =========  ========

Three loops carry most of them: the credit loop in the arbiter (credit check,
weighted round robin, debit and the cut of the next TLP), the reader's
next-slot loop through the link table and the free lists, and the completion
unit's release select back into the arbiter's deficit counters. Each is a
one-cycle loop by design, and the credit loop is bounded by the
specification at two cycles with every grant seeing every earlier debit.

Fixes and their cost
~~~~~~~~~~~~~~~~~~~~

We look at the fixes from the cheapest:

1. **Synthesis at the grade's period.** Release 1.2's netlist was built at
   1.0 GHz, where synthesis stopped with 4 ps to spare by its own estimate of
   the layout and an ideal-clock worst slack of -106 ps. It had no reason to
   make the loops faster. The same RTL synthesized at 833 ps comes out at
   50,873 standard cells and 8,498 um² of them (release 1.2's synthesis:
   50,874 cells, 8,432 um²), with 0.3 % SLVT, and meets 833 ps by the same
   estimate. The start utilization stays at 46 % of the frozen core. This
   costs no cycle of latency or throughput.
2. **SLVT within the specification's 25 %.** The 1.0 GHz releases price SLVT
   at four times the area of its LVT twin. The grade lowers that price to
   half again the area, so synthesis and repair may use SLVT where a path
   needs it. Thresholds are raised again as the flow's last stage (see
   Thresholds).
3. **Sizing and placement.** The flow's repair after the tree and on global
   routes, with the registers of each loop placed together by the timing
   driven placer. The strip plan, the macro rows and the pin order stay.
4. **A pipeline stage or retiming in the RTL.** A stage in the credit loop
   would break the specification's two-cycle bound unless the second-grant
   lookahead grows to two TLPs a class; a stage in the reader's next-slot loop
   would cost one beat in two for back-to-back slots of one bank. Either is a
   change to the Murphi pipeline model first. We take this step only if a
   placed timing report shows a loop that the first three cannot close.
5. **The floorplan.** The outline and pins are frozen by the grade's goal, so
   only the placement of registers along the strip can change.

Trial runs decided between them. Run fa1 took the first three alone: the
placed design met 833 ps at SS with +9.6 ps before the tree, and sign-off
after routing read +14.7 ps of setup and +9.0 ps of hold at FF. Run fr1 is
the release layout, with the grade's grid, hold repair, spares and the
threshold recovery. The groups of the table, in sign-off at SS in function
mode:

=============================  ===========  =============  =============
endpoint group                 al3 (ps)     fa1 at 833 ps  fr1 at 833 ps
=============================  ===========  =============  =============
``u_stage.leans_bank0``        +27.5        +55.5          +28.7
``u_arbiter.grant_addr``       +29.4        +32.6          +32.6
``u_arbiter.tlp_rest``         +30.7        +66.7          +35.2
``u_arbiter.deficit``          +34.1        +47.0          +23.5
``u_tlp.read_op``              +38.0        +76.2          +25.3
``u_arbiter.tlp_addr``         +49.9        +72.4          +35.3
``u_stage.g_free_list``        +106.6       +77.8          +31.6
``u_tlp.out_read_select``      +103.6       +52.9          +19.7
=============================  ===========  =============  =============

The recovery takes most cells down to about 22 ps, its floor, which is why
fr1's groups sit nearer each other than fa1's. The worst path of fr1 is a
port path, ``tx_ready`` to the reader's output select at +19.7 ps.

So the grade's RTL is release 1.2's, unchanged, and frozen from the start:
placed timing at SS is within 5 % of 833 ps (it meets it), with scan flops,
clock gates, derates and uncertainty in. No loop, pipeline or Murphi model
changes, and release latency and throughput stay the same in cycles. The
testbench measures them at 833 ps.

Constraints
-----------

``constraints/hif_fast.sdc`` is ``constraints/hif.sdc`` with the core
period at 833 ps in function mode. The bounds that the 1.0 GHz constraints
give in core periods take the grade's period: the reset assertion bound and
the crossing bounds are 833 ps, and the scan ports keep their 20 % share
(167 ps). Port budgets (400 and 450 ps), uncertainty, derates and the shift
mode are the specification's and stay.

At 833 ps a ``pkt_`` input has 433 ps inside the block against 600 ps at
1.0 GHz, and a ``tx_`` output 383 ps against 550. Release 1.2 had +103.6 ps
on ``tx_ready`` to the reader's output select, which fa1 brings to +52.9 ps.

Clock tree
----------

The tree is built as in the 1.0 GHz releases (SRAM clocks on trees of their
own with an early lead, ``pclk`` balanced to ``clk`` for shift). At 833 ps
the port register bar is 5 % of the period, 41.7 ps about the mean arrival,
and the flow holds the tree to 25 ps of skew. Run fa1's tree: mean latency
353 ps at SS and 215 ps at FF, registers within -8.3 to +5.8 ps of the mean
at SS. Latency is 42 % of the period, which matters only where a path starts
or ends at a port, since port budgets count from the mean arrival.

Grid
----

Release 1.2 reads 2.48 % of VDD drop at 163.9 mW. At 1.2 GHz the SRAMs draw
the specification's figures scaled with the clock (4.8 mW per 256x128,
2.4 mW per other SRAM, 76.8 mW in all, against 64 mW), and the cells' dynamic
power scales with the clock too. The estimate is about 196 mW, which on the
same grid gives about 2.96 % of drop, with nothing to spare. Run fa1 on
release 1.0's grid read 3.016 % (21.1 mV) at a clock gate just east of the
sensor, at (277.6, 86.1) um.

That point is where the core's VDD comes farthest along M8: the middle VDD
bump column feeds ``VDD_SNS``, so core cells beside the sensor draw VDD from
the columns at 180 and 340 um. The sensor's pins, where the ``VDD_SNS`` drop
and the VSS rise add, read 14.34 mV against 14 mV on the same run.

M8 carries no signals, so the grade gives it more metal
(``flow/fast_config.mk``). Its straps take the layer's largest width,
2.0 um, at the 1.0 um spacing that the layer asks between wide straps, on a
pitch of 10.2 um (two VDD straps and one VSS strap, as before). That is 1.3
times the M8 metal of each net. Two limits set the pitch and the offset:

- The grid drops any core strap that would come within about 2 um of a
  ``VDD_SNS`` bar over the sensor. At a 9.0 um pitch that dropped the VSS
  straps across the sensor and left its VSS pins unconnected (run fa8).
  At 10.2 um each VSS strap stands 2.4 um clear of the next bar.
- The bars follow the first VDD strap of each pitch. The offset of 4.72 um
  puts three of them (at 67.0, 77.2 and 87.4 um) and three VSS straps
  across the sensor's 30 um. With two bars the ``VDD_SNS`` drop rose from
  2.0 to 3.3 mV (run fa9).

Hold cells
----------

Release 1.2 carries 11,093 hold cells, 15.6 % of its standard cells and 8 %
of their area (937 um²). ``make hold-report`` classes them by the pins that
they serve and by what launches the path. A cell that serves pins of several
classes counts in each (678 do), so the classes add up to more than the
total. FF binds everywhere, and function and shift tie, since hold does not
depend on the period.

=====================  ======  =====  =========  ==========================================
class of served pin    cells   pins   skew, FF   cause
=====================  ======  =====  =========  ==========================================
register D             7,402   2,438  20.6 ps    3,360 cells launched from input ports at
                                                 a minimum delay of 0 against a later,
                                                 often gated, capture register; the rest
                                                 skew between clock-gate branches
scan input (SI)        3,562   2,255  12.3 ps    chain hops between clock-gate branches
other logic input      735     307    20.5 ps    mostly input ports, as above
SRAM data in           66      102    -16.4 ps   margin only (no pin would fail without)
register reset         9       4                 shift-mode removal from the reset pins
=====================  ======  =====  =========  ==========================================

About 60 % of the cells come from the repair after the tree, on placement
parasitics and before the SRAM and ``pclk`` balancing, and most of the rest
from the repair on global routes at its 10 ps margin. The grade removes what
the layout can:

- hold is repaired on global routes only, where the clock wires and the
  balanced tree are known;
- each chain orders its clock leaves four at a time by their arrival at FF,
  latest first, so a hop inside a group launches no earlier than it
  captures. A hop between two groups can still run early to late, so the
  saving is counted on the report and not assumed. Ordering whole runs of a
  chain crossed the chains over each other along the strip and overflowed
  global routing (run fa2);
- hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
  the platform bars with the weak gates. One gives the delay of two or
  three BUFx2, so the port paths, whose need is real, take fewer cells;
- the port paths keep their delay: the specification gives the neighbours'
  minimum delay as 0, and a flat top takes the block's hold as it is.

One path needs delay that hold repair does not give. In shift the reset
ports reach the reset synchronizers straight from the pins, against the
synchronizers' late clock leaves, and hold repair leaves the port nets
alone. Sign-off read the core synchronizers' removal check at -10.3 ps at SS
(run fa9), so each synchronizer's reset pins get a delay cell of their own
(HB4xp67). The assertion path is bounded at one core period and keeps over
400 ps of it.

Spares
------

The grade takes release 1.2's spare plan (Mirfak-HIF spare cells): the same
cell mix and clusters, about 1 % of the cells. The flow places them after
the first global placement, with their inputs tied and the logic spares kept
from repair, and hangs the spare flops on the nearest ungated leaf of each
clock before the tree is built.

Thresholds
----------

As in release 1.3, thresholds are raised where slack allows as the flow's
last stage, on the routed database, with the same floors (setup 22 ps at SS,
hold 6.9 ps at FF) and the same kept cells (clock tree, synchronizers,
spares, tie cells). The recovery is timed with sign-off's parasitics of the
base layout, which the sign-off command extracts before the stage runs.

Synchronizers
-------------

The block has eleven synchronizers. Four capture on ``clk``: the core reset
synchronizer and the request synchronizers of the clear, table and weight
handshakes. Seven capture on ``pclk``: the APB reset synchronizer, the three
acknowledge synchronizers, the core-reset flag and the two error flags. At
833 ps each ``clk`` synchronizer loses 167 ps of resolution time, and its
MTBF falls by e\ :sup:`167/τ`.

The kit's Liberty has no resolution time constant, so ``make
synchronizer-mtbf`` measures it on the first-stage cells with the kit's
extracted cell netlists and transistor models in ngspice, at SS
(0.63 V, 100 C), TT and FF. The data edge is moved towards the capture
boundary down to 10\ :sup:`-20` s, with 20 ps slews and 1 fF on the output,
and τ is fitted to the clock-to-output over 10\ :sup:`-16` to
10\ :sup:`-19` s. The reset synchronizers' flop is swept the way it meets
the clock in the design, with D high and RESETN released near the edge.
The handshakes' flops are swept on D. We use
MTBF = e\ :sup:`t/τ` / (T\ :sub:`0` f\ :sub:`clk` f\ :sub:`data`), where t is the setup slack from the first stage to the
second on the final layout at the same corner (the full resolution time
beyond the nominal clock-to-output, less uncertainty and setup). The data
rate is taken as half the source clock for the handshakes and flags, and
12.5 MHz for the reset synchronizers, which is one release every 80 ns
(the 40 ns minimum reset, repeated).

=======================  =====  =====  ========  ============  =========
first stage              τ SS   τ TT   τ FF      T\ :sub:`0`   SPICE and
                         (ps)   (ps)   (ps)      SS (ps)       Liberty
                                                               t\ :sub:`cq`
                                                               SS (ps)
=======================  =====  =====  ========  ============  =========
SDFHx1, LVT              12.64  7.50   5.22      2.36          62.3, 58.6
SDFHx1, SLVT             10.57  6.80   5.13      1.66          48.4, 45.8
DFFASRHQNx1, LVT,        16.01  9.84   6.85      6.60          68.4, 64.0
RESETN release
DFFASRHQNx1, LVT, D      15.83  9.86   6.85      5.30          68.4, 64.0
=======================  =====  =====  ========  ============  =========

The RESETN release boundary lies 24.8 ps after the clock edge at SS, inside
the Liberty's recovery and removal window (-21.7 to +30.6 ps). Its τ
agrees with the D sweep within 1.2 %, but its T\ :sub:`0` is 1.25 times
larger at SS and up to 2.6 times at FF, so a D sweep would overstate the
reset synchronizers' MTBF.

At SS the ``clk`` synchronizers have 655 to 685 ps of resolution time in
release 2.0 (run mt1, on run fr1's layout), against 756 to 862 ps in
release 1.3 (run mt2, on run pw4's layout):

==============================  ===============  ===============
synchronizer (``clk``)          MTBF at SS,      MTBF at SS,
                                release 2.0      release 1.3
                                (years)          (years)
==============================  ===============  ===============
``u_core_reset``                8.3e5            9.3e10
``u_regs.u_clear_req_sync``     7.5e10           2.6e13
``u_regs.u_table_req_sync``     5.1e10           3.4e16
``u_regs.u_weight_req_sync``    7.3e9            2.4e16
==============================  ===============  ===============

The ``pclk`` synchronizers have about 9.8 ns and stay above
1e250 years. At TT and FF every figure is higher. The lowest is
the core reset synchronizer, whose flop resolves most slowly, and at a
real reset rate (far below 12.5 MHz) its MTBF scales up in proportion.

Limits of the estimate:

- the cell netlists carry the kit's extracted parasitics, but the output
  load is 1 fF rather than the wire and second stage, and there is no
  local variation or ageing;
- only a rising data edge and a rising RESETN are swept.

Testbench at 833 ps
-------------------

The testbench runs at the grade's clock through the grade's design file.
As locked for release 1.3, two of its runs depended on the 1.0 ns period
and failed at 833 ps on release 1.2's unchanged RTL. Both faults were in
the bench, and were fixed at their cause:

- ``table_sweep`` moved the release across a three-word MSI-X rewrite over
  offsets of -10 to 190 core cycles. The three writes take 200.1 ns on
  ``pclk``, so at 833 ps the last word lay beyond the sweep. The sweep now
  times the writes in its first trial and ends 10 cycles after the third
  completes. Its FMASK sweep then stopped on a check whose polarity was
  inverted: it asked for a release from the queue where the interface
  requires the pending bit, and at 1.0 ns its case never arose. The check
  now asks for the pending bit, and the sweep starts early enough (27
  cycles before the write) for the case to arise at every period.
- ``reset`` raised both resets for 0.3 ns before it asserted them at
  power-up. A clock edge in that window let the bench's driver take the
  queued write, which the bench's own reset handler then dropped. The
  resets now fall at once.

We then went through the whole bench for counts of core cycles that stand
for time on ``pclk``, ran the benches of releases 1.0, 1.1 and 1.2 at 0.80
to 1.0 ns (``make bench-all-periods``, part of ``make signoff`` and CI),
and planted four faults that the changed checks must catch. The sweep
found two more faults of the bench where a reset edge meets a clock edge,
and both were fixed. The record is runs/bp_bench_periods.rst. The grade's
whole sign-off, with the bench, coverage, mutants and the gate-level runs
at 833 ps, is run fr2.
