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
the engine's own synchronizers. Each must stay low for at least 40 ns, which
is four periods of the 100 MHz APB clock. Either may be asserted alone.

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

Clocks
------

``clk`` (1.0 GHz) enters at the middle of the south edge. Port delays are
budgeted against the mean clock arrival at the port registers, so the chip
top balances its tree to that arrival. ``pclk`` (100 MHz) enters on the east
edge.

Supplies
--------

The core runs from VDD. The sensor macro ``hif_sensor`` runs from its own
quiet 0.7 V supply ``VDD_SNS`` and shares VSS with the core. The block takes
the chip's bumps as a 40 um grid from its corner, with VDD in the columns at
x = 20 + 80 *k* um and VSS in those between, and ``VDD_SNS`` takes the two
VDD sites at x = 260 um, y = 60 and 100 um, beside the sensor. The chip's
bump map must match this grid. The block's power grid tops out on M9, with
M8 and M9 reserved for power, and signals use M1 to M7.

Scan
----

Twenty chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west edge,
with ``scan_en`` and ``test_mode`` high in shift. Both clocks run at 10 ns in
shift. ``test_mode`` also bypasses the reset synchronizers.


Hand-off views
--------------

``make handoff`` writes the views of the final layout to ``build/handoff/``:

=====================  =========================================================
file                   contents
=====================  =========================================================
``hif.gds``            routed and merged layout, SRAMs and sensor as abstracts
``hif.v``              final netlist, with scan, clock tree and repair cells
``hif.spef``           parasitics of the final layout
``hif.sdc``            constraints of both modes (``HIF_MODE`` = func or shift)
``hif.lef``            abstract of the block, pins and obstructions
``hif_slow.lib``       timing model at SS, function mode
``hif_typical.lib``    timing model at TT, function mode
``hif_fast.lib``       timing model at FF, function mode
``hif_sensor.*``       the sensor's abstract and timing view
``north.txt``          pin order of the north edge
``south.txt``          pin order of the south edge
=====================  =========================================================

Each timing model is written in a session of its own with one corner
loaded, with ideal drivers on the inputs, so the top times its own drivers.
The SRAM timing in the models rests on the abstract SRAM views and is an
estimate. The block's static IR drop (2.47 % on VDD, run r3, an estimate)
adds to the top's own, and the two must share the 3 % limit.
