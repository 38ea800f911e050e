Mirfak-HIF function mask: design of the release 1.1 ECO
=======================================================

Release 1.1 is release 1.0 with one added register, FMASK at 0x00C, whose
rules stand in the Mirfak-HIF interface, sections Function mask and Where
requests meet. This page gives how the register unit and the completion unit
take it. The RTL change is the patch ``eco/function_mask_rtl.patch``, applied
to a copy of the release 1.0 sources by ``make eco-sources``. It was written
so that the routed release 1.0 database takes it as a small set of added
cells: it adds three flops and touches only nets that end at a register, a
clock gate or a port.

Register unit (``hif_regs``)
----------------------------

- ``fmask_setup`` decodes word 0x003 (0x00C) from ``apb_paddr``. The APB
  decode then sees ``paddr_decode``: the address of PBA word 0 (0x800) for
  FMASK and ``apb_paddr`` otherwise. The APB state machine, the PSLVERR
  rule while the core is in reset, the request and acknowledge handshake
  and the bundle therefore serve FMASK as a PBA access, with no change.
- The bundle gets one more held bit, ``table_fmask_bundle`` (loaded with
  the others at the setup of a table access), and the core copy gets
  ``tbl_fmask`` (loaded with ``tbl_pba`` and the rest when the core takes
  the request). Both cross like the rest of the bundle: held from before the
  synchronized request until the next access.
- The read data taken on the acknowledge, ``table_rdata_core``, is
  ``{31'd0, function_mask}`` for an FMASK access and ``tbl_rdata`` as
  before otherwise.

Completion unit (``hif_completion``)
------------------------------------

- An FMASK access is a PBA access for the table port: it goes from idle
  to the reply state and does not wait for the MSI-X initialisation.
- ``function_mask`` is written in the reply state of an FMASK write (the
  cycle at whose end ``tbl_ack`` rises) with ``tbl_wdata[0]``, and cleared
  by the core reset. The APB access completes two ``pclk`` synchronizer
  stages after that edge at the earliest.
- The release logic uses ``head_masked = head_mask || function_mask`` and
  ``deferred_masked = deferred_mask || function_mask`` wherever it used the
  mask bits: the drop and release decisions of the queue head and of the
  deferred (pending) slot, and the withdrawal of a requested interrupt. A
  dropped head sets its pending bit. A dropped or withdrawn deferred
  interrupt keeps it. The head's and the slot's own mask registers, the
  table and ``mask_bits`` are not changed.
- The pending search keeps running, but ``search_valid`` is forced low
  while ``function_mask`` is set. The deferred slot then loads no vector,
  and the queue head (completions included) is released as before.
- An FMASK write is a search event, like a vector's mask write. The queue
  head then waits the two cycles in which ``search_valid`` catches up with
  the new mask and with a head dropped in the reply cycle, so pending
  vectors still go ahead of the next release once FMASK clears.
- The arbiter picks on ``cpl_req_valid`` in the same cycle and grants a
  cycle later, so the reply cycle of a write that sets FMASK lowers the
  request of an interrupt (``fmask_lowers``): that of the deferred slot
  while it releases or requests, and that of the head when it holds an
  interrupt. In the next cycle the new mask withdraws the request, and no
  grant can meet the withdrawal. A completion's request is never lowered.

What it costs
-------------

Three flops join the scan chains (one on ``pclk``, two on ``clk``). The
remaining logic is the address decode and remap (three address bits), the
read select (32 bits), the write enable, the three mask terms, the
search event and the request lowering. The ECO's records in runs/ give the cells, nets and figures.
