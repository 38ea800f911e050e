Mirfak-HIF eight-class derivative
=================================

Release 3.0 (level ``hif8``) is release 1.3's function built with
``NUM_CLASSES`` = 8. Every traffic class is its own class (a write's class
is its TC), and every class has one window memory of 256 entries. The RTL
is release 1.2's, with the MSI-X function mask and the sensor alarm enable,
and every target of the specification stays at 1.0 GHz. The netlist is
about a quarter larger than release 1.2's, so the derivative gets a new
outline, set by 46 % starting utilization of its frozen netlist at 4:1. It
is a new base layout on the scripts of releases 1.0 and 2.0, and its last
stage raises thresholds as release 1.3 did.

``make hif8-sources`` builds ``build/hif8/src`` (``rtl``, ``tb``,
``model``) from release 1.2's sources (the function mask and alarm enable
patches of ``eco/``) and then applies ``eco/hif8_rtl.patch``, which sets
``NUM_CLASSES`` = 8 at the top of ``hif.sv``. ``rtl/`` stays as released.
The RTL was frozen at commit 7e3ab17. These notes use synthesis (run
h8s1), the outline script and the first floorplan of flow run ``hif8``.
Placement, routing and sign-off figures will be in the derivative's run
records.

Size
----

Synthesis of the eight-class sources at 1.0 GHz (``make hif8-synth``,
``constraints/hif.sdc``, run h8s1), against release 1.2's synthesis at four
classes. Synthesis leaves most logic cells without the name of their unit,
so only registers are counted by unit, as the flops whose instance name
starts with the unit's instance:

=============================  ===========  ===========
figure                         release 1.2  release 3.0
=============================  ===========  ===========
standard cells                 50,874       62,727
without buffers and ties       50,688       62,409
standard cell area (um²)       8,432.5      10,410.6
SLVT cells                     20           15
clock gates                    889          1,113
registers, staging (u_stage)   6,928        6,984
arbiter (u_arbiter)            815          1,488
TLP builder (u_tlp)            4,681        4,753
window (u_window)              2,490        4,938
completion (u_completion)      1,408        1,408
APB registers (u_regs)         325          421
reset synchronizers            4            4
registers, total               16,651       19,996
=============================  ===========  ===========

Cells grow by 23.3 % and area by 23.5 %, as run s2 had predicted (61,853
cells at eight classes, before the balance rule and the two ECO functions).
Both netlists have 22 macros, the 21 SRAMs and the sensor. The limits are
those of ``hif`` with the cell bound at 126,000, twice the planned 63,000.

What eight classes change
-------------------------

- **Staging.** The class is the TC itself, and ``pkt_tc[2]`` now selects a
  class. ``class_room`` is 8 bits wide, and the bank balance keeps its
  10-bit count and two flags for each of eight classes.
- **Arbiter.** Each class has its header and data counters (12 and 16
  bits), stage A bits, an 11-bit deficit and its TLP and write registers.
  The grant vector and ``head_pop`` are 8 bits, and a credit return goes to
  class ``fc_tc`` instead of ``fc_tc`` modulo 4.
- **TLP builder.** Only the resume slots (``resume_next``,
  ``resume_held``) are per class, 8 x 9 bits each.
- **Window.** Window memory *m* serves class *m* alone, and a class no
  longer interleaves its entries over two memories. ``class_room`` is
  asserted while the class holds at most 248 of its 256 entries, and the
  input stalls with at most 252 held. The head entries, fetch registers,
  issued-tag FIFO (8 tags) and oldest tag of every class are flops, which
  doubles the unit's registers. The descriptor port's round robin and the
  ``tag_room`` check take eight classes.
- **Completion.** The release compare takes the head's tag against the
  oldest tags of eight classes. The release rule is unchanged, and no
  register is added. Interrupts sent from pending bits still use class 0.
- **Registers.** WEIGHT[4] to WEIGHT[7] hold weights (default 16) instead
  of reading 0, in the APB register, the 64-bit bundle that crosses to the
  core and the core copy. CONFIG reads 8.

Loops and the release path
--------------------------

The credit loop keeps its two registers. Stage A registers the cover bits
of each class from its counters less the debit register, and stage B picks
from those bits and loads the debit register. For the class granted in the
cycle before, stage B uses the second bit, so every grant sees every
earlier debit within two cycles. Stage A works per class (a 12-bit and a
16-bit subtraction and compare) and keeps its depth. The logic that grows
is stage B's 8-way choice: the round-robin search from ``pointer`` runs over
a doubled request vector of 16 bits instead of 8, and the select of the
chosen class's TLP fields into the grant and debit registers is 8:1, one
level more than 4:1. The debit register's decode drives eight counters.

With ideal clocks, before repair, the worst path of both netlists is the
arbiter's TLP cutting (``head_pop`` to ``tlp_rest``), at -105.9 ps in
release 1.2 and -127.8 ps at eight classes. The search from ``pointer`` to
the deficit counters follows at -99.9 ps and holds 11 of the 20 worst
endpoints, where release 1.2 had none. By synthesis' estimate of the layout
both netlists meet 1.0 GHz with 4 ps to spare. At eight classes the latest
path runs from ``head_pop`` through the descriptor port's round robin into
class 3's fetch registers (+3.9 ps), the next from ``debit_class`` to a
data credit counter (+4.9 ps).

Placed timing at SS must be within 5 % of the period before routing. A
loop that misses it gets the grade's fixes in their order (Mirfak-HIF
1.2 GHz grade, section Fixes and their cost). The credit loop takes no
added stage at all, because a grant would then reach the debit one cycle
late and the loop would take three cycles. A miss there is closed inside
the two cycles (a one-hot pointer, the search beside the debit register,
or need bits computed a cycle ahead), or stands as a missed target.

The release path keeps the specification's cycles (section Window and
release): retire event in cycle 1, oldest tag and compare in cycle 2,
request and arbitration in cycle 3, grant in cycle 4 and ``tx_valid`` in
cycle 8. Each class's oldest tag is still updated from the retire event out
of its own issued-tag FIFO. The compare of cycle 2 now takes eight 16-bit
differences in parallel, of which only the sign bit is used, and an 8-input
OR in place of a 4-input one, which is one gate level more and no stage, so
4 of the 12 cycles stay spare. The oldest tags of classes 0 to 3 come from
west of the sensor to the completion unit east of it, about 120 um. The
testbench reads the class count from CONFIG, and the derivative's sign-off
runs every test at eight classes with the latency limit of 12 cycles.

Outline
-------

``flow/outline.py`` (``make outline``) counts run h8s1's netlist, with its
22 macros (22,090.4 um²), at 46 % and 4:1 and writes
``flow/hif8_outline.mk``:

===============================  ======================================================
item                             release 3.0
===============================  ======================================================
taps and endcaps                 about 13,302 cells, 387.9 um²
core area at 46 %                (10,410.6 + 387.9 + 22,090.4) / 0.46 = 71,497.6 um²
core at 4:1, on the site grid    533.898 x 133.920 um (496 rows), 46.00 %
die                              536.058 x 136.080 um (72,946.8 um²), core from (1.080, 1.080)
===============================  ======================================================

Against release 1.0's die of 519.426 x 131.760 um the strip grows by
16.632 um in x and by 4.320 um (16 rows) in y. The outline never grows
after this.

Floorplan
---------

The scripts are those of releases 1.0 and 2.0 (``flow/macros.tcl``,
``flow/pins.tcl``, ``flow/pdn.tcl``, ``flow/bump_pads.tcl``), with the
settings of ``flow/config.mk``, ``flow/fast_config.mk`` and
``flow/hif8_config.mk``. The four buffer pairs follow the lane split (26.5 %
and 73.5 % of the core width, 142.6 and 393.5 um) into the longer strip.
The bump grid is fixed to the block's corner, so the sensor keeps its
place on the VDD column at 260 um. The column at 340 um also keeps the
keep-out in the middle third but leaves only 3.1 um between the cluster's
pairs. The first floorplan:

=========================  =====================  ==================
columns                    release 1.0, x (um,    release 3.0, x
                           runs p3 and p4)        (um)
=========================  =====================  ==================
buffer lane group 0        12.5 to 58.0           13.7 to 59.2
buffer lane group 1        80.8 to 126.3          84.5 to 129.9
descriptors                148.1 to 193.5         151.3 to 196.8
window memories 0 to 3     203.9 to 232.6         205.5 to 234.3
sensor with its keep-out   243.0 to 277.0         243.0 to 277.0
window memories 4 to 7     281.1 to 309.8         285.6 to 314.3
completions and MSI-X      313.9 to 375.9         322.9 to 384.9
buffer lane group 2        391.4 to 436.9         406.1 to 451.6
buffer lane group 3        459.7 to 505.2         476.9 to 522.3
=========================  =====================  ==================

- The cluster's gaps are 8.8 um west of the sensor and 8.6 um east of it
  (10.4 and 4.1 um in release 1.0).
- The sensor stands at (248.02, 65.00) um, its keep-out from
  (243.02, 60.00) to (277.02, 100.00), inside the middle third of the long
  axis (178.7 to 357.4 um), between the bump rows at 60 and 100 um whose
  sites on its column feed ``VDD_SNS``.
- Classes 0 to 3 have their window memories west of the sensor and classes
  4 to 7 east of it. Each class's queue logic can then stand beside its
  memory. At four classes every class read from both sides.
- The macro band runs from 26.06 to 110.06 um. The south and north bands
  are 25.0 um high (22.7 um in release 1.0), and the completion column
  leaves 19.3 um below and above it (17.0 um). Release 1.0's trial routes
  overflowed below that column, which now also carries eight classes'
  control.

Pins
----

The neighbours' orders (``flow/pins/north.txt``, ``flow/pins/south.txt``),
the edges and the layers are release 1.3's. ``pins.tcl`` spreads the lane
pins over the lane spans, which are shares of the core width, and the
sideband pins evenly between them. Each long-edge pin therefore moves east
by 3.2 % (16.632 / 517.266) of its distance from the core's west edge, and
a byte slot is 4.421 um wide instead of 4.284 um. On every edge the pins
keep release 1.3's order, and byte *k* of ``pkt_data`` still stands above
byte *k* of ``tx_data``. In the first floorplan, against release 1.3's
abstract:

=====  =====  ===============================================================
edge   pins   change
=====  =====  ===============================================================
north  615    y = 136.038 um (4.32 um higher), x 0 to 16.61 um east
south  735    y unchanged, x 0 to 16.61 um east, sideband pins 4.4 to 12.2 um,
              ``clk`` and ``rst_n`` 8.4 um to 268.0 and 269.6 um
east   85     x 16.632 um east, y 0.05 to 4.32 um higher
west   42     y 0.05 to 4.27 um higher
=====  =====  ===============================================================

Power and grid
--------------

We estimate the power from release 1.3 (run pa3) and release 2.0 (run
fp1), at TT with the workload. The SRAMs and sensor draw as in release 1.3,
since all 21 SRAMs draw their clock-pin power in every cycle and the flat
figures are per macro. The cells' power is scaled by the synthesized cell
count, 62,727 / 50,874 = 1.233. Every figure rests on the abstract SRAM
models and is an estimate:

========================  ===========  ===========  ===========
TT, workload (mW)         release 1.3  release 2.0  release 3.0
========================  ===========  ===========  ===========
SRAMs and sensor          125.7        149.9        125.7
standard cells            36.7         42.7         45.2
total                     162.3        192.7        about 171
========================  ===========  ===========  ===========

At about 171 mW (244 mA) the derivative takes the grade's grid
(``flow/fast_config.mk``), planned for 196 mW. M8 straps are 2.0 um wide
at a 10.2 um pitch and an offset of 4.72 um, two VDD and one VSS in each
pitch. M9 straps lie on the bump columns, and the M5 straps are release
1.0's. The offsets count from the core's corner, which stays at (1.080,
1.080), so three ``VDD_SNS`` bars and three VSS straps cross the sensor as
in release 2.0. The larger die reaches no further bump column (540 um) or
row (140 um). The pads stay 19 VDD, 18 VSS and 2 ``VDD_SNS`` on the 40 um
grid, the ``VDD_SNS`` bumps at (260, 60) and (260, 100) um.

IR budget, static at TT, fed only at the bumps:

==========================  ===========  ==========================================
net                         limit        plan (estimate)
==========================  ===========  ==========================================
VDD drop                    3 % (21 mV)  about 2.2 %, release 2.0's 2.53 % scaled by
                                         171 / 192.7
VSS rise                    3 % (21 mV)  about 2.7 % or less, at the east end
sensor pins, ``VDD_SNS``    14 mV (2 %)  about 10.4 mV, the 2.27 mV drop and release
drop and VSS rise                        2.0's 9.11 mV rise scaled by the current
==========================  ===========  ==========================================

VSS needs the closest watch. The east buffer pair now reaches 62 um past
the last VSS column (460 um). Release 1.0 read its worst VSS rise, 2.07 %
(run r5), at the west buffer memories, 48 um past the column at 60 um. If
all of that rise were in M8, the square of the distance and the grade's
1.32 times the M8 metal give about 2.7 % at the east end. VDD beside the
sensor may rise faster than the average current, because the arbiter and
window logic grow most and stand there. The IR run and the sensor supply
script will give the figures, and a fix would be in the grid.

What a chip top changes
-----------------------

A chip top that takes release 3.0 instead of release 1.3, with the views
of ``handoff/release_3.0/``, changes the following.

- **Outline.** 536.058 x 136.080 um instead of 519.426 x 131.760 um, in the
  same strip between the same neighbours.
- **Pins.** The same 1,477 signal pins on the same edges and layers and in
  the same order, at the positions under Pins. The packet core and the
  controller move their pins with them to keep the byte lanes aligned.
- **Supplies.** The same bump sites and pads. The block draws about 9 mW
  more than release 1.3 (estimate), and the chip's own drop to the bumps
  must fit into what the block's IR run leaves of each limit.
- **Classes.** ``fc_tc[2]`` is now read, and a credit return counts for
  class ``fc_tc``. The controller keeps a posted pool for each of the eight
  TCs, each at most 255 header and 4,095 data credits and at least one
  maximal TLP, since TC *c* and TC *c* + 4 no longer share counters.
  Software reads 8 in CONFIG and may set WEIGHT[4] to WEIGHT[7].
- **Scan.** Still 20 chains on the same ports. The first floorplan swapped
  19,992 flops for scan flops, about 1,000 a chain, and the tester's
  patterns are generated from the new netlist.
- **Layout views.** The constraints are release 1.3's. The timing models,
  clock latencies, port figures and the spares (one cluster more, 600
  cells) are new and will come from the final layout.

Results against the plan
------------------------

The layout was built as planned, with no RTL change after the freeze
(Mirfak-HIF runs, records of runs h8s1 to h8r1). The estimates of the plan
against run h8f1's sign-off:

=============================  ==================  ====================
figure                         plan (estimate)     run h8f1
=============================  ==================  ====================
workload power at TT           about 171 mW        164.7 mW (estimate)
VDD drop                       about 2.2 %         2.24 %
VSS rise                       about 2.7 %         2.44 %
sensor pins                    about 10.4 mV       9.96 mV
release latency                8 cycles            8 cycles
setup at SS                    --                  +15.6 ps
hold at FF                     at least 6 ps       +8.88 ps
=============================  ==================  ====================

The SRAM figures rest on their abstract models and are estimates.
