Mirfak-HIF power
================

Release 1.2 (level ``hif_alarm_enable``, the layout of run al3) draws
163.9 mW under the sign-off workload at TT. The 21 SRAMs and the sensor
take 125.7 mW of it, and the 72,267 standard cells 38.2 mW. Run pa1, the
power analysis of run al3's layout, splits that figure by group and by
unit, estimates the block's idle power, and gives the cells' leakage by
corner, flavour and class with the setup slack that each cell has at SS. Release 1.3 swaps thresholds on the same layout
and is measured by the same command. Every figure that contains the SRAMs
or the sensor rests on their abstract models and is an estimate.

How the figures are made
------------------------

``make power-breakdown LEVEL=hif_alarm_enable`` runs
``flow/power_breakdown.tcl`` in the router once for each corner and
activity below, and ``scripts/power_breakdown.py`` reads the router's tables
into ``build/power_analysis/hif_alarm_enable/breakdown.txt``. Every session
reads the same inputs.

==============  ============================================================
input           release 1.2
==============  ============================================================
layout          final database of the release 1.2 layout run
                (``build/flow/alarm``)
parasitics      sign-off's extraction of that layout, one file per corner
activity        sign-off's activity of the workload run (10.56 us), the one
                that its power check uses
libraries       ASAP7 NLDM, RVT, LVT and SLVT at the session's corner; the
                abstract views of the three SRAMs and the sensor's view
constraints     ``constraints/hif.sdc`` in function mode with the clock tree
                built, so scan_en and test_mode are held low as in sign-off
==============  ============================================================

======  ================  ===================================================
corner  activity          used for
======  ================  ===================================================
TT      workload          power of each cell, the clock network, the check
                          against sign-off
TT      idle              the idle estimate
SS      workload          leakage, worst setup slack of each cell
FF      workload          leakage
SS      timer's defaults  comparison with the flow's leakage report
======  ================  ===================================================

Reading the activity
~~~~~~~~~~~~~~~~~~~~

Sign-off's activity file gives, on each data line, a cell pin (written
``inst.PIN``) or a port, its transitions per second and its static
probability. ``scripts/power_breakdown.py activity`` reads only these lines,
with its own parser:

- It removes the Tcl escapes before brackets and dollar signs, and splits a
  pin name at its last dot, since Liberty pin names hold none.
- It stops at the file's closing loop, which applies the values in
  sign-off's session and is not run here. Any other line that is not a data
  line fails the step.
- The router's ``set_power_activity -density`` counts transitions per
  library time unit, which is 1 ps in the ASAP7 libraries, so every rate is
  scaled by 1e-12. Pins of equal values share their commands, which gives
  15,368 groups for 284,995 cell pins and 1,477 ports.

The timer gives the pins of the free-running clock network their clock's
rate (two transitions per period) in place of the file's. For clk both are
2e9 per second. For pclk the file has 1.998e8 and the timer 2e8.

The report step fails unless every cell pin and input port carries a value
of the file, or its clock's rate on the clock network, and the rate that the
power was computed with equals the file's within 1e-4.

Reproduction of sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off adds the specification's flat power per macro (4 mW per 256x128
SRAM, 2 mW per other SRAM, 0.5 mW for the sensor supply) to the power that
the libraries give for each cell. We do the same, so the totals compare.

=============================  ========  ========
TT, workload (mW)              pa1       sign-off
=============================  ========  ========
internal                       77.252    77.25
switching                      18.803    18.80
leakage                        3.340     3.34
flat SRAM and sensor power     64.500    64.5
total                          163.895   163.895
=============================  ========  ========

The totals agree to better than 0.01%. The report step prints both and
fails when they differ by more than 2%. With every rate of the activity
scaled by 1.5 it gave 179.331 mW (+9.42%) and failed, as it should.

Note that the models already carry the macros' own power: each SRAM draws
2.69 mW on its clock pin and 0.129 mW of leakage, and the sensor's view
carries its 0.5 mW as leakage. The sensor is therefore counted twice
(1.0 mW), and the SRAM rows hold the flat figure on top of the model's.

Our worst setup slack at SS is 25.9 ps, on the path that sign-off reports
as its worst (``u_tlp.read_slot[8]`` to ``u_stage.leans_bank0[3]``), where
sign-off has 27.5 ps. The 1.6 ps lie in the data arrival time and come from
the router's delay calculation, so the slack bins below are that much
pessimistic.

Workload power
--------------

The SRAMs take three quarters of the workload power. 56.6 mW of their share
is the models' internal power, nearly all of it on the clock pin, which
every SRAM draws on every cycle whether it is enabled or not.

============================  ======  ========  =========  =======  =====  =======  ======
group, TT, workload           cells   internal  switching  leakage  flat   total    share
                                      mW        mW         mW       mW     mW       %
============================  ======  ========  =========  =======  =====  =======  ======
clock network with its gates   4,045     3.913      5.099    0.010      0    9.022     5.5
registers                     16,652    10.880      1.437    0.050      0   12.367     7.5
combinational logic           39,883     3.502     10.278    0.060      0   13.840     8.4
hold buffers                  11,102     2.348      0.561    0.013      0    2.921     1.8
spares                           585     0.056      0.000    0.001      0    0.056     0.0
SRAM 256x128 (estimate)           11    29.653      1.428    1.418     44   76.499    46.7
SRAM 256x32 (estimate)             8    21.520      0.000    1.031     16   38.551    23.5
SRAM 64x256 (estimate)             2     5.380      0.000    0.258      4    9.638     5.9
sensor (estimate)                  1     0.000      0.000    0.500    0.5    1.000     0.6
total (estimate)              72,289    77.252     18.803    3.340   64.5  163.895   100.0
============================  ======  ========  =========  =======  =====  =======  ======

The clock network is found from the layout's connections: from the clock
ports through every cell that is not a register, latch or SRAM, up to their
clock pins. It holds 2,267 clock buffers, 889 clock gates, the SRAM clock
roots and delay buffers and the three pclk delay buffers, and we add the 878
tie cells named after the clock gates (``clockgate$_N_M``), which drive
nothing. Registers are the flops and the two
lockup latches, and hold buffers are the cells that hold repair added
(``hold*``, and ``eco_*_hold_*`` of release 1.1's change). Spares are the
cells named ``spare_*``, among them the 21 that release 1.2 wired into the
alarm enable.

By unit
~~~~~~~

Synthesis leaves most logic cells without a name of their unit
(``_052666_``), and layout repair adds buffers without one (``hold*``,
``rebuffer*``, ``load_slew*``, ports' ``input*`` and ``output*``). We find
the unit of a cell by these rules, in order:

#. A cell on the clock network belongs to the clock tree, and a cell named
   ``spare_*`` to the spares.
#. A cell whose name begins with a unit's instance (``u_tlp.``, say) belongs
   to that unit (21,455 cells).
#. A cell without one takes the unit that most of the cells it drives
   belong to. This is repeated until nothing changes, so the unit spreads
   back from the registers through their logic cones (48,006 cells).
#. A cell that still has none takes the unit that most of its drivers
   belong to, repeated the same way (2,761 cells).

Clock tree cells and spares cast no vote. The 45 tie cells that drive only
the constant bits of ``tx_hdr`` find no unit and draw no power. SRAMs count
with the unit that holds them.

=================================  ======  ========  =========  =======  ====  =======  =====
unit, TT, workload                 cells   internal  switching  leakage  flat  total    share
                                           mW        mW         mW       mW    mW       %
=================================  ======  ========  =========  =======  ====  =======  =====
staging (u_stage)                  20,855    27.121      4.649    1.068    32   64.838   39.6
retirement window (u_window)        9,031    28.082      0.550    1.305    24   53.937   32.9
arbiter (u_arbiter)                 5,092     0.613      0.249    0.012     0    0.874    0.5
TLP builder (u_tlp)                24,503     8.424      8.039    0.041     0   16.503   10.1
completion (u_completion)           6,447     8.973      0.218    0.398     8   17.589   10.7
registers (u_regs)                  1,638     0.067      0.001    0.005     0    0.073    0.0
reset synchronizers                    47     0.003      0.000    0.000     0    0.003    0.0
sensor                                  1     0.000      0.000    0.500   0.5    1.000    0.6
clock tree                          4,045     3.913      5.099    0.010     0    9.022    5.5
spares                                585     0.056      0.000    0.001     0    0.056    0.0
no unit found                          45     0.000      0.000    0.000     0    0.000    0.0
=================================  ======  ========  =========  =======  ====  =======  =====

The TLP builder's logic draws 9.5 mW, 6.9 mW of it switching power spread
over 16,716 cells (none above 12 uW) as the 512-bit data moves, and its
4,681 registers draw 6.4 mW. The
retirement window's eight 256x32 SRAMs and the completion unit's two 64x256
SRAMs are never enabled in the workload (their chip enables stay low), yet
draw 26.9 mW of clock-pin power and 20 mW of flat power.

Idle power (estimate)
---------------------

The idle case is a block out of reset with its clocks running and no
traffic. We estimate it with an activity of our own, made from the
workload's (``scripts/power_breakdown.py idle``):

- clk and pclk run at their rates, and so does every pin of the
  free-running clock network (751 nets from the clock ports up to the clock
  gates and the register and SRAM clock pins);
- every clock gate is taken as off, so its branch (2,418 nets) is held low;
- every other pin and input port is held at rate 0 and at the static
  probability that the workload gave it, so that leakage stays in its
  workload state;
- every pin is set, so the timer propagates nothing.

The estimate leaves out any register that changes without traffic, such as
a free-running counter, and the clock gates that would stay on.

============================  ========  =========  =======  =====  =======  =====
group, TT, idle (estimate)    internal  switching  leakage  flat   total    share
                              mW        mW         mW       mW     mW       %
============================  ========  =========  =======  =====  =======  =====
clock network with its gates     2.645      3.097    0.011      0    5.752    4.3
registers                        2.920      0.000    0.051      0    2.971    2.2
combinational logic              0.000      0.000    0.060      0    0.060    0.0
hold buffers                     0.000      0.000    0.013      0    0.013    0.0
spares                           0.056      0.000    0.001      0    0.056    0.0
SRAM 256x128                    29.590      0.000    1.418     44   75.008   56.4
SRAM 256x32                     21.520      0.000    1.031     16   38.551   29.0
SRAM 64x256                      5.380      0.000    0.258      4    9.638    7.2
sensor                           0.000      0.000    0.500    0.5    1.000    0.8
total                           62.110      3.097    3.342   64.5  133.049  100.0
============================  ========  =========  =======  =====  =======  =====

Idle power is 81% of the workload's. The SRAM clock pins keep 56.5 mW, the
flat power stays at 64.5 mW, the free-running part of the clock tree draws
5.4 mW and the clock gates' own clock pins about 0.4 mW. The 2,482 flops on
free-running clock leaves draw 3.0 mW (u_window 706, u_completion 698,
u_stage 645, u_arbiter 219, u_regs 119, spares 50, u_tlp 41, resets 4). By
unit, staging takes 55.4 mW, the retirement window 53.1 mW and completion
17.3 mW, nearly all of it in their SRAMs. The flat power is the
specification's figure for IR drop, not a standby figure, so the idle
estimate is high by most of it.

Cell leakage
------------

Leakage of the 72,267 standard cells under the workload's static
probabilities. The SS libraries are at 100 C, so SS dominates.

==============  ======  =======  =====  =====
flavour         cells   SS uW    TT uW  FF uW
==============  ======  =======  =====  =====
LVT             69,556    977.7  102.8   56.4
RVT                  0      0.0    0.0    0.0
SLVT             2,711    182.3   30.4   19.7
standard cells  72,267  1,159.9  133.2   76.1
==============  ======  =======  =====  =====

=================  ======  =======  =====  =====
class              cells   SS uW    TT uW  FF uW
=================  ======  =======  =====  =====
flops and latches  16,652    432.3   49.6   28.4
clock tree cells    4,045     96.8   10.0    5.4
logic              39,883    507.3   60.5   35.1
hold buffers       11,102    118.7   12.5    6.9
spares                585      4.8    0.5    0.3
standard cells     72,267  1,159.9  133.2   76.1
=================  ======  =======  =====  =====

=================  ==========  ======  ===========  =======
class at SS        LVT cells   LVT uW  SLVT cells   SLVT uW
=================  ==========  ======  ===========  =======
flops and latches      16,569   417.2           83     15.1
clock tree cells        4,016    87.3           29      9.5
logic                  37,284   349.6        2,599    157.7
hold buffers           11,102   118.7            0      0.0
spares                    585     4.8            0      0.0
=================  ==========  ======  ===========  =======

The SRAMs and the sensor add 3,206.9 uW of leakage at every corner
(estimate), since their views are typical only.

The flow's leakage report (``make leakage-report``) gives 1,103.2 uW at SS
for release 1.2, 56.7 uW (4.9%) under our figure. That report runs with the
timer's default activity (static probability 0.5 at the inputs, propagated
through the logic), and the ASAP7 cells' leakage depends on the state of
their pins. Our SS session with the timer's defaults gives 1,103.2 uW, the
report's figure, so the difference is the workload's state alone.

Setup slack and leakage
-----------------------

Each cell's slack is the worst setup slack at SS, function mode, of the
paths through any of its pins. It bounds which cells a threshold swap may
slow. Clock tree cells carry the slack of the paths that they clock at both
ends, so they are shown apart and left out of the bounds.

==============================  ======  =====  ========  =========
worst setup slack at SS, ps     cells   cells  SS        SS
                                        %      leakage   leakage
                                               uW        %
==============================  ======  =====  ========  =========
below 20                             0    0.0       0.0        0.0
20 to 50                           414    0.6      14.4        1.2
50 to 100                        1,110    1.5      31.0        2.7
100 to 200                       9,659   13.4     201.3       17.4
200 to 500                      36,924   51.1     537.9       46.4
500 and above                   18,888   26.1     248.5       21.4
no timed path                    1,227    1.7      30.0        2.6
clock tree cells, not binned     4,045    5.6      96.8        8.3
standard cells                  72,267  100.0   1,159.9      100.0
==============================  ======  =====  ========  =========

=====================  ======  =====  ===========  =========
cells other than the   cells   cells  SS leakage   SS leakage
clock tree                     %      uW           %
=====================  ======  =====  ===========  =========
slack above 20 ps      68,222   94.4      1,063.2       91.7
slack above 50 ps      67,808   93.8      1,048.7       90.4
slack above 100 ps     66,698   92.3      1,017.8       87.7
=====================  ======  =====  ===========  =========

Cells with no timed path count as above every bound. All the leakage in
these rows is of LVT and SLVT cells, since release 1.2 has no RVT cell.
The table covers setup in function mode at SS only. Hold at FF and the
shift mode are not in it, and a swap that slows a cell on a path that hold
repair padded gives hold margin back rather than taking it.

Largest contributors
--------------------

Figures of run pa1 at TT, all estimates since each rests on the SRAM
models. The changes are for a later base revision and are not made.

===========  ========================  =======  ================================================
case         group                     mW       change
===========  ========================  =======  ================================================
workload 1   SRAM 256x128 (11)          76.499  A clock gate in the SRAM wrapper, enabled by the
                                                SRAM's own enable. The staging banks are enabled
                                                in 95% of cycles, the descriptor SRAMs in 27%
                                                and the MSI-X table in 4%, so the models' clock
                                                power drops by about 7.6 mW.
workload 2   SRAM 256x32 (8)            38.551  The same wrapper gate. The retirement window
                                                enables these SRAMs only when a class's queue
                                                grows past its prefetch registers, which never
                                                happens in the workload, so all 21.5 mW of
                                                clock power goes.
workload 3   combinational logic        13.840  In the TLP builder (9.5 mW of it), load the
                                                rotation network's input only for writes whose
                                                host address is not 64-byte aligned, and send
                                                aligned beats past it to the output skid, so
                                                that the 512-bit mux tree holds still for them.
                                                The saving follows the share of aligned writes,
                                                which we have not measured.
idle 1       SRAM 256x128 (11)          75.008  The wrapper gate of workload 1. With no access
                                                every SRAM clock stops: 29.6 mW.
idle 2       SRAM 256x32 (8)            38.551  The wrapper gate: 21.5 mW.
idle 3       SRAM 64x256 (2)             9.638  The wrapper gate: 5.4 mW. These two SRAMs of the
                                                completion unit are never enabled in the
                                                workload either, so the gate saves as much
                                                there.
===========  ========================  =======  ================================================

The gate's enable comes from the logic that drives the SRAM's enable and
must meet the gate's setup time, and the gate adds its delay to the SRAM's
clock, which the tree must balance. Both are to be checked at SS before the
change is taken.
After the SRAMs, idle power is led by the free-running clock tree (5.4 mW)
and the 2,482 flops on free-running leaves (3.0 mW), which clock gates on
their registers' enables would remove. None of these changes touches the
flat power of 64.5 mW, which the specification sets per macro.

Leakage recovery
----------------

Release 1.3 (level ``hif_power``) raises the threshold of cells on release
1.2's routed database wherever every mode and corner keeps its margin
(``flow/eco_power.tcl``, ``make power-layout``). The three flavours share
footprints and pin shapes, so no cell moves and no wire changes; only the
masters and the GDS's threshold implants differ. Run pw4 swapped 61,372
cells and cut cell leakage at SS from 1,103 uW to 343 uW.

What a swap costs
~~~~~~~~~~~~~~~~~

From the SS libraries, at 20 ps of input slew and 2.9 fF of load:

==============  =========  =========  =========  ===============
cell            SLVT ps    LVT ps     RVT ps     LVT to RVT
==============  =========  =========  =========  ===============
INVx2           17.9       21.2       26.2       +5.1 ps (24%)
NAND2xp5        16.3       19.8       25.3       +5.5 ps (28%)
AO22x1          31.6       38.8       51.0       +12.2 ps (31%)
BUFx2           29.5       35.4       45.2       +9.8 ps (28%)
SDFHx1 CLK->QN  58.0       72.6       97.6       +25.0 ps (34%)
==============  =========  =========  =========  ===============

An RVT cell leaks about a sixth of its LVT twin and costs a quarter to a
third more delay. SLVT to LVT costs about 60% of that step. A register to
register path of 12 to 16 stages at SS therefore loses 80 to 120 ps when
every cell on it is swapped, so a path with 200 ps of slack can take the
whole swap and a path under 100 ps only part of it.

Order and margins
~~~~~~~~~~~~~~~~~

The script times eight scenes in one session: function and shift mode,
each at SS (setup) and FF (hold), once with release 1.2's sign-off
parasitics and once with the flow's own extraction of the same layout,
which the hand-off views are written from. The constraints are the
project's, read as sign-off reads them (test controls held). It swaps in
rounds at falling thresholds of cell slack: 400, 200, 120, 80, 60, 45, 35,
28 and 24 ps. In each round every cell whose worst setup slack is at least
the threshold goes up one flavour (SLVT to LVT, LVT to RVT), the timer
updates incrementally, and every endpoint that falls below a floor in any
scene is traced. The round's cells on that path go back to their flavour
and are not tried again. Where the path holds none, the round's cells that
load its nets, drive its cells' other inputs (the timer gives an output the
worst slew over all its inputs) or sit on the clock leaves of its two
registers go back instead, and only if there are none of those either does
the whole round go back. A cell that went
from SLVT to LVT in one round may go on to RVT in a later one. Slew,
capacitance and fanout limits are checked after every round the same way.

The floors:

- Setup at SS keeps 22 ps in both modes. The release's target is 20 ps.
  On release 1.2 this timer read 25.9 ps where sign-off reads 27.5 ps,
  so it is the more pessimistic of the two, and the 2 ps on top guard
  against a shift of that offset as cells change. The 5% OCV derates and
  the 30 ps uncertainty are in the constraints and count in both.
- Hold at FF may not fall below 6.9 ps in this timer, release 1.2's
  worst (+6.45 ps in sign-off), less the 0.3 ps below. Flat timing at a
  chip top reads hold inside a block 4 to 6 ps worse than the block alone,
  and the release's 6 ps target covers that. A slower data cell only adds hold slack, but
  a swapped register's hold time and clock pin load change too, so hold
  is checked like setup.
- The flow's extraction reads more capacitance on long nets than
  sign-off's (3.20 fF against 2.56 fF on the worst path's first net), so
  release 1.2's views already had only 19.15 ps of setup at SS in
  function mode. A scene that starts below a floor keeps its start less
  0.3 ps. With the floor at the start itself, the start's own worst path
  counted as a miss in every round, and one round moved such a path by
  0.2 ps with none of its cells on or beside it (run pw3), so the 0.3 ps
  leaves room for these second-order shifts.

Cells left at their flavour
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ======  ===============================================
cells                          count   reason
=============================  ======  ===============================================
clock tree buffers and gates   3,167   The tree is frozen. A slower buffer moves the
                                       latency of its leaves, and so the port register
                                       skew and every hold check below it.
synchronizer flops             22      Both stages of every ``hif_sync`` and the reset
                                       synchronizers. Their resolution time constant
                                       sets the MTBF, which falls exponentially as it
                                       grows, and an RVT flop is about a third slower.
                                       None is swapped, so the MTBF is release 1.2's.
spares                         492     The spare plan sizes each change for LVT drive
                                       strength, so the spares stay as planned.
tie cells                      1,187   No timing arc. Together they leak 0.002 uW at
                                       TT, so they stay with fill, taps and decaps.
=============================  ======  ===============================================

Result
~~~~~~

Run pw4 tried 67,399 cells. 59,616 went from LVT to RVT, 1,114 from SLVT
to RVT and 642 from SLVT to LVT. The other 6,027 went back in a round or
were never tried, because their slack stayed below the last threshold.

=========================================  ==============  ==============
figure                                     release 1.2     release 1.3
                                           (pa1, al3)      (pa3, pw4)
=========================================  ==============  ==============
cell leakage at SS, default activity       1,103.2 uW      343.3 uW
cell leakage at SS, workload states        1,159.9 uW      361.9 uW
cell leakage at TT, workload states        133.2 uW        37.8 uW
cell leakage at FF, workload states        76.1 uW         22.7 uW
workload power at TT (estimate)            163.9 mW        162.3 mW
idle power at TT (estimate)                133.0 mW        132.9 mW
setup at SS, function mode                 +27.5 ps        +22.1 ps
setup at SS, views' extraction (pw4 log)   +19.15 ps       +18.94 ps
least clk period of the SS model           980.9 ps        980.9 ps
hold at FF                                 +6.45 ps        +8.98 ps
LVT, RVT, SLVT cells                       69,556, 0,      10,582, 60,730,
                                           2,711           955
SLVT share                                 3.8%            1.3%
cells resized, nets rerouted               0, 42           61,372, 0
=========================================  ==============  ==============

Leakage at SS falls by 69%, against the release's target of 40%. The
workload power falls by only 1.6 mW, since cell leakage at TT is 0.1% of
it. The swap also lowers the cells' internal power by 1.3 mW, since the
RVT tables give less internal energy per transition than the LVT ones.
Hold gains 2.5 ps, since the slower cells sit on the paths that hold
repair had padded.

=================  ======  ======  ======  ======  ======  ======
class at SS (pa3)  LVT     LVT     RVT     RVT     SLVT    SLVT
                   cells   uW      cells   uW      cells   uW
=================  ======  ======  ======  ======  ======  ======
flops and latches   1,280    31.3  15,336    55.2      36     6.7
clock tree cells    4,016    87.3       0     0.0      29     9.5
logic               4,569    47.1  34,424    47.3     890    54.3
hold buffers          132     1.3  10,970    17.1       0     0.0
spares                585     4.8       0     0.0       0     0.0
=================  ======  ======  ======  ======  ======  ======

What is left at SS: the clock tree's 96.8 uW, now the largest class, and
54.3 uW in the 890 SLVT logic cells on the paths that synthesis made fast.
The next step is a base revision that sizes the tree in RVT where its skew
allows, or resynthesizes the critical cones with RVT as the base flavour,
both with a new clock tree and a full layout.

Note that the breakdown's slack bins can disagree with sign-off at the
ports. On run pw2's layout the breakdown read 13.5 ps on ``tx_strb[18]``,
where sign-off read 54.9 ps: its session places the port budgets against
its own pick of the register nearest the mean clock arrival, which need not
be sign-off's. The recovery itself was timed in the session described
above, whose worst slack in the sign-off scenes (22.0 ps) is within 0.2 ps
of sign-off's.
