Integration notes
=================

The engine sits in a 4:1 strip between the packet core (north edge) and the
PCIe controller (south edge). The NIC carries two copies, one for each host
port. These notes list what the chip top and the neighbouring blocks must do
for the engine to meet its specification.

Neighbours
----------

- The packet core drives the ``pkt_`` channel in the engine's north pin
  order, so that byte lane *k* of ``pkt_data`` lies directly above byte lane
  *k* of ``tx_data``. Its sideband pins sit in the middle of the edge.
- After ``rst_n`` the packet core starts with a new write (``pkt_first``).
  A write that it had in progress when the reset came is lost whole.
- The controller's transmit interface is reset with ``rst_n``. It drops a TLP
  that the reset cut short and, after the reset, returns its whole credit pool
  on ``fc_``.
- The controller holds credit returns while ``fc_ready`` is low. ``fc_ready``
  stays low until the engine's credit counters are out of reset, so no return
  is lost however soon the controller leaves its own reset.
- The controller's credit pool per class is at most 255 header and 4,095 data
  credits.
- ``tx_hdr`` always carries the 4-DW memory write header. The controller
  converts a TLP whose address is below 4 GB to the 3-DW form before it
  leaves the port, as the PCIe base specification requires.
- APB, ``pclk``, ``presetn`` and ``sensor_alarm`` leave on the east edge.
  ``pclk`` is asynchronous to ``clk``.

======  =====  ==============================================================
edge    pins   signals
======  =====  ==============================================================
north   615    ``pkt_``
south   735    ``tx_`` (708), ``fc_`` with ``fc_ready`` (25), ``clk``, ``rst_n``
east    85     ``apb_``, ``pclk``, ``presetn``, ``sensor_alarm``
west    42     ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
======  =====  ==============================================================

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
the engine's own two-stage synchronizers. Each must stay low for at least
40 ns, which is four periods of the 100 MHz APB clock and covers every
pipeline and handshake that a reset must clear. Either may be asserted
alone. What each reset does is given in the interface specification,
section Resets.

``pkt_ready``, ``tx_valid`` and ``fc_ready`` fall combinationally from the
asynchronous assertion of ``rst_n``, at no fixed point in the ``clk``
cycle. A neighbour that samples one of them at the edge next to the
assertion can see it high for a transfer that the engine, already in reset,
does not take. So:

- The packet core and the controller's transmit and credit interfaces are
  reset with ``rst_n``.
- A neighbour that is not reset with ``rst_n`` must treat a transfer at an
  edge within the reset's assertion as part of the write that the reset
  loses.


Clocks and port timing
----------------------

``clk`` (1.0 GHz) enters at the middle of the south edge and ``pclk``
(100 MHz) on the east edge. Port delays are budgeted against the mean clock
arrival at the block's port registers, so the chip top balances its tree to
that arrival. The insertion delay from each clock pin to the block's
registers, with no driver on the pin and midway between early and late, is
in the table below (run r5, written by ``make handoff`` into
``hif_port_latency.txt``). Shift mode gives the same figures.

=====  ================  ============  ============  ============
clock  registers         SS (ps)       TT (ps)       FF (ps)
=====  ================  ============  ============  ============
clk    all 16,464        289.6         216.3         175.0
clk    north inputs      275.6         206.8         168.3
clk    south inputs      293.1         218.1         175.5
clk    south outputs     292.0         216.2         174.1
clk    scan ports        284.5         215.7         176.5
pclk   all 205           284.6         207.9         164.9
pclk   east ports        284.7         208.0         165.0
=====  ================  ============  ============  ============

The sign-off command reads the same trees with the constraints' BUFx4 driver
on the pin and at the late arrival: the 2,623 ``clk`` port registers then
arrive at a mean of 312.7 ps at SS, 231.6 at TT and 185.9 at FF, within
21.4 ps of it, and the 151 ``pclk`` port registers at 287.3, 210.6 and
167.3 ps. The SRAM timing in these figures rests on the abstract SRAM
views, so they are estimates.

The block's own worst hold slack is +6.5 ps at FF (run r5). Flat timing at
a chip top reads hold inside a block 4 to 6 ps worse than the block alone,
which this margin covers. At the ports the top must keep its own margin.
The test top below clocks the registers on the far side of each port group
at the mean latency of all the block's registers, with the block's
derates and uncertainty, and gives this hold slack at FF (run r5):

==========================  ==============  ==============
port group                  inputs (ps)     outputs (ps)
==========================  ==============  ==============
north (``pkt_``)            56.9            52.6
south (``tx_``, ``fc_``)    81.6            12.8
east (APB, alarm)           46.1            39.5
scan                        58.5            18.6
==========================  ==============  ==============

A top register that takes a block output may see its clock later than that
mean latency by no more than the output figure, and one that drives a block
input may see it earlier by no more than the input figure, less the top's
own margin.


Supplies
--------

The core runs from VDD. The sensor macro ``hif_sensor`` runs from its own
quiet 0.7 V supply ``VDD_SNS`` and shares VSS with the core. The block
assumes the chip's bumps on a 40 um grid from its lower left corner, in
three rows at y = 20, 60 and 100 um:

=========  ================================  =====
supply     bump sites (x, um)                bumps
=========  ================================  =====
VDD        20, 100, 180, 260, 340, 420, 500  19
VSS        60, 140, 220, 300, 380, 460       18
VDD_SNS    260 at y = 60 and y = 100         2
=========  ================================  =====

The two ``VDD_SNS`` bumps take the VDD sites beside the sensor. Each bump
feeds a 16 um pad on the M9 strap beneath it, and the abstract carries
these pads as the supply pins. The block's grid tops out on M9, M8 and M9
carry power only, and signals use M1 to M7.

The block's static IR drop, fed only at these bumps, is given below (run
r5, estimates, since the SRAM power is assumed at 4 mW per 256x128 macro
and 2 mW for each other SRAM). The chip's own drop to the bumps adds to
it, and the two must stay within the limits together.

=========  =======  ==========================  ===============
supply     limit    block (r5)                  left to the chip
=========  =======  ==========================  ===============
VDD        3 %      2.49 % (17.4 mV)            0.51 %
VSS        3 %      2.07 % (14.5 mV)            0.93 %
VDD_SNS    2 %      1.81 % (12.64 mV) [1]       0.19 % (1.36 mV)
=========  =======  ==========================  ===============

[1] The sensor sees its own supply's drop (2.02 mV, 0.29 %) and the ground
rise under it (10.62 mV), since it shares VSS with the core. Both count
against its 2 % (14 mV), as ``make check-sensor-supply`` checks.


Scan
----

Twenty chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west edge,
with ``scan_en`` and ``test_mode`` high in shift and both low in function.
Both clocks run at 10 ns in shift and pulse on the same edge, and lockup
latches sit where a chain passes between the ``clk`` and ``pclk`` domains.
``test_mode`` also bypasses the reset synchronizers, so the tester controls
both resets directly. The chains hold 832 to 833 scan flops each (16,643 in
all, run r5). ``make scan-shift`` shifts patterns through every chain of the
final netlist.


Hand-off views
--------------

``make handoff`` writes the views of the final layout to ``build/handoff/``.
The abstract, the timing models and the constraint files are also
committed in ``handoff/``, and sign-off checks that a rebuild gives the same
files.

========================  =============================================================
file                      contents
========================  =============================================================
``hif.gds``               routed and merged layout, SRAMs and sensor as abstracts
``hif.v``                 final netlist, with scan, clock tree and repair cells
``hif.spef``              parasitics of the final layout
``hif_func_slow.sdc``     stand-alone constraints, function mode, SS (and ``_typical``,
                          ``_fast``; up to release 3.0 one file, ``hif_func.sdc``)
``hif_shift_slow.sdc``    stand-alone constraints, scan shift, SS (and ``_typical``,
                          ``_fast``; up to release 3.0 ``hif_shift.sdc``)
``hif.lef``               abstract: signal pins, supply pads, obstructions
``hif_func_slow.lib``     timing model, function mode, SS (and ``_typical``, ``_fast``)
``hif_shift_slow.lib``    timing model, shift mode, SS (and ``_typical``, ``_fast``)
``hif_port_latency.txt``  clock insertion delay to the port registers, each corner
``hif_sensor.lef``        the sensor's abstract
``hif_sensor.lib``        the sensor's timing view
``north.txt``             pin order of the north edge
``south.txt``             pin order of the south edge
========================  =============================================================

How each view was checked (run r5):

- The constraint files are written by the timer's ``write_sdc`` from the
  final database with the mode applied, and hold their clocks,
  uncertainty, port delays, loads, drivers, derates, case analysis and
  every exception with its reason. They name no file or variable of the
  build machine. ``make check-handoff-sdc`` reads each back on the final
  netlist and parasitics: the same ``check_setup`` warnings, equal slack at
  SS, and within 3 ps at FF. There the project's constraints take the
  reference register of the port delays anew for each corner, while the
  hand-off file keeps the one of SS. The router's timer on the flow's own
  parasitics reads the worst setup at SS as +21.1 ps and the worst hold at
  FF as +8.2 ps under either file, against the sign-off command's +27.5 ps
  and +6.5 ps on its own extraction.
- Each timing model is written in a session of its own with one corner
  loaded, from the constraints without their driving cells. The router's
  model writer leaves input drivers out of the arcs in any case: models
  written with and without ``set_driving_cell`` are equal apart from the
  library name. The clock-to-output arcs carry no derate, and the setup and
  hold arcs carry the block's, so a top applies its cell derate to the
  ``hif`` cell like any other cell.
- ``make check-test-top`` builds a top with a register on each side of
  every port bit and times it at SS, TT and FF in both modes, once with the
  block as its model and abstract and once as its netlist and parasitics.
  Worst setup and hold slack of each port group agree within 1.2 ps, against
  a tolerance of 3 ps. The check failed by up to 7.4 ps while the clock
  pin's wire inside the block was left without parasitics, and by up to
  133 ps on models written from the clock-tree database.
- The abstract holds all 1,477 signal pins as placed (north 615 and south
  735 on M5, east 85 and west 42 on M4), the supply pads above on M9, and
  obstructions over the whole block on M1 to M8, the sensor's no-route area
  included. On M9 each strap is obstructed except at its pads.

What rests on the abstract SRAM views is an estimate: the SRAM timing in the
models and the port latencies, the IR drop and the power.


Release 1.1
-----------

Release 1.1 is release 1.0 with the function-mask ECO (FMASK at 0x00C, see
the interface specification, section Function mask). Its views are in
``handoff/release_1.1/`` and are written from the ECO's layout (run e6) by
the same targets. A chip top that takes release 1.1 takes over the
following from release 1.0:

- The GDS, netlist and SPEF of the ECO's layout, and the six timing models
  and two constraint files of ``handoff/release_1.1/``.
- Nothing at the pins: the abstract equals release 1.0's byte for byte, and
  the pin orders, the bump map and the supply pads are unchanged.
- The scan chains: chain 15 now has 834 flops and ends on the function-mask
  flop, and chain 19 has 833 flops with the FMASK bundle flag after
  ``u_regs.apb_prdata[7]``. The tester's chain lengths change with them.
  All 20 chains shift their patterns on the ECO's netlist.
- Software can mask every vector with one APB write to FMASK.

What changed in the models (``scripts/compare_views.py``, release 1.0
against release 1.1; of 5,706 arcs in function mode 54 to 64 moved by 1 ps
or more, and 70 to 80 of 5,728 in shift mode):

=========================  ===================================  ==============  ==============
port                       arc                                  SS              FF
=========================  ===================================  ==============  ==============
``apb_paddr[12:2]``        setup                                +5 to +249      +3 to +118
``apb_paddr[12:2]``        hold                                 -29 to -2       -15 to -2
``scan_out[15]``           clock to output                      +224            +129
``rst_n``                  setup                                +44             +23
``presetn``                setup                                +8              +5
=========================  ===================================  ==============  ==============

The address inputs now also feed the FMASK decode and its hold buffers, and
the setup still leaves most of the 5 ns APB budget. ``scan_out[15]`` is
driven from the new chain end, about 350 um from the west edge, within the
2 ns that shift mode gives the scan ports. Every other arc moves by 3 ps
or less. The port clock latencies of
``hif_port_latency.txt`` move by 0.5 ps or less in their means, and the
test top's hold slack per port group is that of release 1.0 within 0.2 ps.
The models agree with the netlist at the test top within 3 ps, and the
constraints read back with the same warnings and slack as the project's
(run e6).


Release 1.2
-----------

Release 1.2 is release 1.1 with a spare-cell population (level
``hif_spares``, Mirfak-HIF spare cells page) and the sensor alarm output
enable, SENSOR_CTRL[1], made from those spares in metal alone (interface
specification, section Registers). Its views are in ``handoff/release_1.2/``
and are written from the metal-only change's layout (run al3). A chip top
that takes release 1.2 takes over the following from release 1.1:

- The GDS, netlist and SPEF of the layout, and the six timing models and two
  constraint files of ``handoff/release_1.2/``. The base layers are those
  of ``hif_spares``: a later metal-only change keeps them.
- Nothing at the pins: the abstract equals release 1.1's byte for byte.
- The scan chains: chain 19 has 834 flops, with the alarm enable flop
  (``spare_regs_1_flop_pclk_1``) after ``u_regs.clear_hide[1]``. Chain 15
  keeps 834. The tester's length of chain 19 changes with it.
- Software must write SENSOR_CTRL with bit 1 set (3 to sample with the alarm
  output on), or change it by read-modify-write. A write of 1, as software
  for release 1.1 turns sampling on, now also turns ``sensor_alarm`` off.
  SENSOR_CTRL reads 3 after an APB reset.

Spare cells for the next change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout carries 34 clusters of spares, named ``spare_CLUSTER_FUNCTION_N``
(the spare cells page gives the mix and the pattern, and
``build/flow/spares/reports/asap7/hif/base/eco_spares.rpt`` lists every
cell with its place):

- 26 clusters on a 40 um grid (``grid_south_K`` and ``grid_north_K`` on the
  strips below and above the macros, ``grid_middle_3`` in a channel) and 8
  at the control units (``regs_0`` to ``regs_2``, ``arbiter_0`` and
  ``_1``, ``completion_0`` and ``_1``, ``window_0``).
- Each holds three NAND2, three NOR2, an AO22, an OA22, an XOR2, three
  inverters, a BUFx4f and a tie-high cell, and where a clock leaf is near,
  two SDFH flops hung on it (``flop_clk_N`` or ``flop_pclk_N``). 50 flops
  in all, 6 of them on ``pclk`` near the register block.
- Every spare input is tied to the cluster's ``tielo_1`` (gates) or
  ``tielo_0`` (flops) cell, and every output is open. A spare flop's D, SE
  and SI are tied, so it holds 0 and stays out of the scan chains.
- A change uses a spare by moving the inputs it needs off the tie net and
  routing the changed nets on M2 to M5 with every other wire held
  (``flow/eco_alarm_enable.tcl`` and ``make held-route``). A spare flop
  that a change uses joins the nearest chain of its leaf by metal.
- Release 1.2 used 21 spares: ``regs_1`` (the flop, 2 NAND2, 2 NOR2, 3
  inverters, AO22, OA22), ``regs_2`` (2 inverters), ``grid_south_12`` (3
  NAND2, 3 NOR2, an inverter, the buffer) and ``grid_north_12`` (the
  buffer). Those clusters have fewer left; the report of run al3 names them.

What changed in the models (``scripts/compare_views.py``): between
release 1.1 and ``hif_spares``, the spare flops on the clock leaves and the
routing that made room for the spares moved 673 of 5,706 arcs in function
mode by 1 ps or more at SS. Between ``hif_spares`` and release 1.2 only the
APB inputs that feed the change moved.

=========================  ===================================  ==============  ==============
port                       arc                                  SS              FF
=========================  ===================================  ==============  ==============
``tx_data``, ``tx_strb``   clock to output (spares)             +1 to +13       +1 to +6
``fc_ph``                  setup, hold (spares)                 -8, +8          -4, +4
``apb_pwdata[1]``          setup                                +85 to +97      +42 to +49
``apb_paddr[12:2]``        setup                                +35 to +51      +20 to +26
``apb_paddr[12:2]``        hold                                 -48 to +1       -20 to -2
``apb_pwrite``             setup                                +30 to +37      +17
``apb_psel``, ``penable``  setup                                +21 to +25      +5 to +8
``presetn`` (shift)        setup                                +126 to +129    +61
=========================  ===================================  ==============  ==============

The APB inputs keep most of their 5 ns budget. The constraint files name
another ``pclk`` register as the reference pin for the APB ports, because
the spare flops moved the mean ``pclk`` arrival. The port register skew
stays at 21.5 ps. The models agree with the netlist at the test top and the
constraints read back with the same warnings and slack as the project's
(run al3).

Release 1.3
-----------

Release 1.3 is release 1.2 with its cells' thresholds raised where timing
allows (level ``hif_power``, Mirfak-HIF power page, section Leakage
recovery). Its views are in ``handoff/release_1.3/`` and are written from
run pw4's layout. A chip top that takes release 1.3 takes over the
following from release 1.2:

- The GDS, netlist and SPEF of the layout, and the six timing models and two
  constraint files of ``handoff/release_1.3/``. The cells, their places and
  every wire and via are release 1.2's; only the threshold implants of the
  swapped cells differ, so the change needs the base layers.
- Nothing at the pins: the abstract equals release 1.2's byte for byte.
- The scan chains, the spares and the software interface are release
  1.2's.

Power
~~~~~

Figures of runs pa1 and pa3 at TT with sign-off's workload activity. They
rest on the SRAMs' abstract views and are estimates. The SRAMs' rows hold
the specification's flat power of 4 mW per 256x128 SRAM and 2 mW per other
SRAM, and the sensor's 0.5 mW, on top of what their views give.

=============================  ===========  ===========  ===========  ===========
group, TT, mW                  workload     workload     idle         idle
                               1.2 (pa1)    1.3 (pa3)    1.2 (pa1)    1.3 (pa3)
=============================  ===========  ===========  ===========  ===========
clock network with its gates   9.02         8.99         5.75         5.74
registers                      12.37        11.83        2.97         2.88
combinational logic            13.84        13.16        0.06         0.02
hold buffers                   2.92         2.62         0.01         0.00
spares                         0.06         0.06         0.06         0.06
SRAM 256x128 (11)              76.50        76.50        75.01        75.01
SRAM 256x32 (8)                38.55        38.55        38.55        38.55
SRAM 64x256 (2)                9.64         9.64         9.64         9.64
sensor                         1.00         1.00         1.00         1.00
total                          163.90       162.34       133.05       132.89
=============================  ===========  ===========  ===========  ===========

By unit, the staging unit (u_stage) and the retirement window (u_window)
draw 64 and 54 mW of release 1.3's workload power, nearly all of it in
their SRAMs, and the TLP builder (u_tlp) 16 mW in logic. The power page breaks
both cases down by unit and cell class.

Idle power (clocks running, no traffic, after reset) is estimated with
every input and every register held at its workload state and every clock
gate off. Cell leakage, in the workload's pin states:

==========  ==================  ==================  =======================
corner      release 1.2 (pa1)   release 1.3 (pa3)   SRAMs and sensor
==========  ==================  ==================  =======================
SS          1,159.9 uW          361.9 uW            3,206.9 uW (estimate)
TT          133.2 uW            37.8 uW             3,206.9 uW (estimate)
FF          76.1 uW             22.7 uW             3,206.9 uW (estimate)
==========  ==================  ==================  =======================

With the timer's default activity, the basis of the release's target, cell
leakage at SS is 1,103.2 uW in release 1.2 and 343.3 uW in release 1.3.
The SRAMs' and the sensor's views are typical only, so their leakage does
not change with the corner.

What moved at the ports
~~~~~~~~~~~~~~~~~~~~~~~

The swapped cells are slower, so every port path that holds one moved
(``scripts/compare_views.py --groups``, function mode, first table value).
Each still meets the specification's budget: sign-off times the ports at
their budgets on the final layout (run pw4), and the recovery kept the
views' own timing, which comes from the flow's extraction, no worse than
release 1.2's (worst +19.1 ps, least period of ``clk`` 980.9 ps at SS).

==========================================  ==========================  ============  ============
port                                        arc                         SS (ps)       FF (ps)
==========================================  ==========================  ============  ============
``pkt_`` inputs                             setup                       +43 to +91    +11 to +28
``pkt_`` inputs                             hold                        -59 to -5     -19 to -2
``pkt_ready``                               clock to output             +1 to +56     0 to +19
``tx_data``, ``tx_strb``, ``tx_hdr``        clock to output             -5 to +117    -6 to +39
``tx_ready``                                setup, hold                 +51, -31      +20, -10
``fc_`` inputs                              setup                       +54 to +72    +17 to +22
``fc_`` inputs                              hold                        -60 to -47    -19 to -14
``fc_ready``                                clock to output             +2 to +39     0 to +13
``apb_`` inputs                             setup                       +36 to +282   +11 to +87
``apb_`` inputs                             hold                        -90 to -25    -27 to -10
``apb_prdata``, ``pready``, ``pslverr``     clock to output             +2 to +97     +1 to +30
``sensor_alarm``                            clock to output             +9 to +71     +2 to +22
``scan_in``, ``scan_out`` (function mode)   setup, clock to output      +1 to +137    0 to +43
``rst_n``, ``presetn``                      setup                       +77, +54      +25, +17
``clk``, ``pclk``                           least pulse width           +15 to +28    +4 to +9
==========================================  ==========================  ============  ============

Setup at the inputs and clock to output grow, and hold at the inputs falls,
so a top gains hold margin at every port and gives up setup margin that
release 1.2 left unused. The APB ports moved most, since their 5 ns budget
let the recovery swap every cell behind them. The models' least period of
``pclk`` rises from 802.8 to 981.2 ps for the same reason, against its
10 ns period. An RVT flop needs a wider clock pulse, so the least pulse
width of ``clk`` rises to 136 ps at SS, against a 500 ps half period. The port register clock latencies fall by up to 0.3 ps, since
an RVT flop's clock pin loads its leaf a little less. The models agree with
the netlist at the test top within 1.3 ps. The constraints read back with
the same warnings as the project's and the same slack at SS. At FF the
output setup slack reads 11.4 ps lower under the hand-off file, which keeps
the reference register that SS picks (run pw4, whose record gives the
cause).

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the block (level ``hif_fast``, the
Mirfak-HIF 1.2 GHz grade page): release 1.3's function laid out anew with
``clk`` at 833 ps at SS. Its views are in ``handoff/release_2.0/`` and are
written from run fr1's layout. A chip top takes either grade with no change
to its floorplan:

- The abstract equals release 1.3's byte for byte: the same outline, bump
  pads, pins, pin layers and positions. No pin moved.
- The GDS, netlist and SPEF are new, and so are the six timing models and
  the two constraint files. The constraints give ``clk`` 833 ps in function
  mode and the bounds that count in core periods at that period (the reset
  assertion and crossing bounds, 833 ps). The port budgets, the
  uncertainty and the shift mode are unchanged.
- The scan chains keep their ports and their count (20 chains of 832 to
  833 flops), but not their order: a pattern set must be generated again
  from the new netlist.
- The spares are release 1.2's 585 cells in the same clusters and with the
  same names, at new places.
- The software interface and the cycle behaviour at the ports are release
  1.2's: release latency 8 cycles and one beat per cycle in the
  testbench at 833 ps.

Clock and ports
~~~~~~~~~~~~~~~

The port registers' clock latency, which a top balances its own registers
to, is longer than release 1.3's, since the grade's tree has more levels to
reach 16,489 registers with 59.7 ps of spread at SS:

==========  ==================  ==================
clock       release 1.3, SS/FF  release 2.0, SS/FF
==========  ==================  ==================
``clk``     289.4 / 174.9 ps    301.3 / 182.9 ps
``pclk``    285.4 / 165.3 ps    294.0 / 167.4 ps
==========  ==================  ==================

The models' least period of ``clk`` at SS is 811.2 ps, against 980.9 ps in
release 1.3. Clock to output at the south port is about 80 ps shorter at SS
(``tx_data[142]`` from 572 to 493 ps in the first entry of its table), and
the ``pkt_`` inputs' setup arcs move by -130 to +98 ps, since synthesis for
833 ps made most paths behind the ports faster
(``scripts/compare_views.py --groups``). The models
agree with the netlist at the test top within 3 ps at every port group.
The constraints read back with the same warnings and slack as the
project's at SS and within 2.4 ps in setup at FF.

The two clocks stay asynchronous. The grade's ``clk`` synchronizers keep
655 to 685 ps of resolution time at SS, and their MTBF estimate at SS is
at least 8.3e5 years for the core reset synchronizer with a reset every
80 ns, and 7.3e9 years for the APB handshakes (Mirfak-HIF 1.2 GHz grade,
section Synchronizers).

Power and IR drop
~~~~~~~~~~~~~~~~~

Figures of run fp1 at TT with sign-off's workload activity at 833 ps. The
SRAMs' rows hold the limits' flat power scaled with the clock (4.8 mW per
256x128 SRAM, 2.4 mW per other SRAM) and the sensor's 0.5 mW, on top of
what their views give. They rest on the SRAMs' abstract views and are
estimates.

=============================  ===========  ===========
group, TT, mW                  release 1.3  release 2.0
=============================  ===========  ===========
clock network with its gates   8.99         10.96
registers                      11.83        14.71
combinational logic            13.16        16.00
hold buffers                   2.62         1.01
spares                         0.06         0.07
SRAM 256x128 (11)              76.50        91.34
SRAM 256x32 (8)                38.55        46.07
SRAM 64x256 (2)                9.64         11.52
sensor                         1.00         1.00
total                          162.34       192.67
=============================  ===========  ===========

Idle power is 159.0 mW (estimate). Cell leakage with the timer's default
activity is 493.5 uW at SS (release 1.3: 343.3 uW), and in the workload's
states 517.2, 62.8 and 38.4 uW at SS, TT and FF, with 74.6% of the cells
RVT, 21.8% LVT and 3.6% SLVT. The grid's M8 straps are wider and denser
than release 1.3's, so the static drop, fed only at the bumps, stays under
the specification's limits at the grade's power:

=========  =======  =========================  ============================
net        limit    release 1.3 (163.9 mW)     release 2.0 (192.6 mW)
=========  =======  =========================  ============================
VDD        3 %      2.48 %                     2.53 % (17.7 mV)
sensor     14 mV    12.60 mV                   11.37 mV (2.27 drop, 9.11 rise)
=========  =======  =========================  ============================

A chip top that takes the grade must supply 30 mW more from the same bumps.

Release 3.0
-----------

Release 3.0 is the eight-class derivative (level ``hif8``, the Mirfak-HIF
eight-class derivative page): release 1.3's function at eight traffic
classes and 1.0 GHz, in an outline of its own. Its views are in
``handoff/release_3.0/`` and are written from run h8f1's layout. A chip top
that needs eight classes takes it instead of release 1.3 or 2.0.

What differs from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline is 536.058 x 136.080 um (72,946.8 um²) instead of
  519.426 x 131.760 um. The core keeps its 1.08 um margin, and the strip
  stays between the same neighbours.
- The 1,477 signal pins keep their edges, layers and order. The lane pins
  are spread over lane spans that are shares of the core width, so each
  long-edge pin moves east by 3.2 % of its distance from the core's west
  edge (0 to 16.6 um). The north edge rises by 4.32 um, the east edge
  moves 16.632 um east, and pins on the short edges rise by at most
  4.32 um. The packet core and the controller move their pins with them,
  so that each byte lane stays aligned.
- The bump grid is the same from the die's corner: 19 VDD, 18 VSS and the
  two ``VDD_SNS`` sites at (260, 60) and (260, 100) um. The sensor stays at
  (248.02, 65.00) um.
- ``fc_tc[2]`` is read, and a credit return counts for class ``fc_tc``.
  The controller keeps a posted pool for each of the eight TCs. CONFIG
  reads 8, and WEIGHT[4] to WEIGHT[7] hold weights.
- The scan chains keep their ports and count (20 chains of 999 to 1,000
  flops). A pattern set is generated from the new netlist.
- The spares are 600 cells in 35 clusters (release 1.2's plan with one
  cluster more), placed by the flow.

Clock and ports
~~~~~~~~~~~~~~~

The tree reaches 19,791 registers, so the port registers' clock latency is
longer than release 1.3's (mean over all registers, from the hand-off
latency report):

==========  ==================  ==================
clock       release 1.3, SS/FF  release 3.0, SS/FF
==========  ==================  ==================
``clk``     289.4 / 174.9 ps    325.8 / 204.4 ps
``pclk``    285.4 / 165.3 ps    278.6 / 162.8 ps
==========  ==================  ==================

The models agree with the netlist at the test top within 3 ps at every port
group. The hand-off constraints read back with the same warnings as the
project's and the same slack at SS, but at FF they keep the reference
register of SS, whose clock arrives 10.4 ps from the mean there. A top that
times the block with the hand-off file at FF sees 10.4 ps more setup slack
at the inputs and 10.4 ps more hold slack at the outputs than the project's
constraints give (run h8f1, listed in signoff/pending). The
synchronizers' MTBF estimate at SS is at least 3.4e11 years (core reset
synchronizer, one release every 80 ns).

Power and IR drop
~~~~~~~~~~~~~~~~~

Figures of run h8pw1 at TT with sign-off's workload activity. The SRAM and
sensor rows rest on their abstract views and the limits' flat power, and
are estimates.

=============================  ===========  ===========
unit, TT, mW                   release 1.3  release 3.0
=============================  ===========  ===========
staging                        64.32        63.47
retirement window              53.87        54.85
arbiter                        0.83         1.28
TLP builder                    15.64        15.92
completion                     17.56        17.50
APB registers                  0.07         0.10
sensor                         1.00         1.00
clock tree                     8.99         10.49
spares                         0.06         0.06
total                          162.34       164.67
=============================  ===========  ===========

Idle power is 135.4 mW (estimate). Cell leakage at SS is 491.0 uW in the
workload's states and 460.5 uW with the timer's default activity (release
1.3: 343.3 uW). The grid is release 2.0's, and the static drop, fed only at
the bumps, is 2.24 % on VDD and 2.44 % on VSS against 3 %, and 9.96 mV at
the sensor's pins against 14 mV (run h8f1). A chip top supplies about
2.3 mW more than for release 1.3 from the same bumps.


Releases 1.4, 2.1 and 3.1
-------------------------

Releases 1.4, 2.1 and 3.1 take the STATUS clear and the class weights
mended, each as a new base layout (runs m4f1, mff1 and m8f1). Their views
are in ``handoff/release_1.4/``, ``handoff/release_2.1/`` and
``handoff/release_3.1/``. Release 1.4 replaces release 1.3, release 2.1
replaces 2.0 and release 3.1 replaces 3.0, on the same outline, pins,
bumps and sensor place as the release it replaces. The ports, registers
and their timing budgets are unchanged.

What a chip top changes:

- Every view is new: netlist, parasitics, GDS, the timing models and the
  port latencies. The abstracts keep their pins and obstructions.
- The stand-alone constraints come in a file for each mode and corner
  (``hif_func_slow.sdc``, ``hif_func_typical.sdc``, ``hif_func_fast.sdc``
  and the same for ``shift``), and a top takes the file of the corner that
  it times. Each file takes as the reference pin of the port delays the
  register nearest the mean clock arrival at its own corner, as the
  project's constraints do. ``make check-handoff-sdc`` reads each back with
  the same warnings and the same worst slack as the project's constraints,
  at SS and at FF.
- Software that programs WEIGHT gets shares of output beats by weight for
  every TLP size, and a STATUS write of zeros is harmless at any time.

Figures of the sign-off runs at TT with the workload's activity (power, IR
and the sensor supply rest on the SRAMs' abstract views and are
estimates):

===============================  ============  ============  ============
figure                           release 1.4   release 2.1   release 3.1
===============================  ============  ============  ============
workload power, idle             161.1, 132.9  192.2, 158.8  164.1, 135.6
                                 mW            mW            mW
cell leakage at SS (default)     333 uW        417 uW        455 uW
static IR drop, sensor supply    2.12%,        2.53%,        2.41%,
                                 10.26 mV      11.36 mV      10.03 mV
port register skew, clock slew   34.8, 24.9    31.2, 27.1    22.7, 26.3
                                 ps            ps            ps
synchronizer MTBF at SS, least   1.3e11 years  3.6e5 years   1.3e12 years
===============================  ============  ============  ============


Releases 1.5, 2.2 and 3.2
-------------------------

Releases 1.5, 2.2 and 3.2 take the rate mend, each as a new base layout
(run rel12). Release 3.2 is not signed off: one gate-level run of its
synthesized netlist fails (``doc/releases.rst``). Their views are in ``handoff/release_1.5/``,
``handoff/release_2.2/`` and ``handoff/release_3.2/``. Release 1.5
replaces release 1.4, release 2.2 replaces 2.1 and release 3.2 replaces
3.1, on the same outline, pins, bumps and sensor place. The ports,
registers and their timing budgets are unchanged, and so are the files and
their form.

What a chip top changes:

- Every view is new: netlist, parasitics, GDS, the timing models, the
  constraints and the port latencies. The abstracts keep their pins and
  obstructions.
- With credits to spare and ``tx_ready`` high, the block sends one beat per
  cycle at any WEIGHT setting and after any pause of ``tx_ready``. Weights
  still set the order between classes and their shares of output beats.

Figures of the sign-off runs at TT with the workload's activity (power, IR
and the sensor supply rest on the SRAMs' abstract views and are
estimates):

===============================  ============  ============  ============
figure                           release 1.5   release 2.2   release 3.2
===============================  ============  ============  ============
workload power, idle             158.8, 132.5  191.7, 159.4  162.7, 135.1
                                 mW            mW            mW
cell leakage at SS (default)     389 uW        518 uW        619 uW
static IR drop, sensor supply    2.07%,        2.52%,        2.50%,
                                 10.12 mV      11.26 mV      9.86 mV
port register skew, clock slew   38.3, 26.3    22.7, 23.7    38.6, 26.8
                                 ps            ps            ps
synchronizer MTBF at SS, least   1.5e12 years  2.2e7 years   1.5e12 years
===============================  ============  ============  ============

