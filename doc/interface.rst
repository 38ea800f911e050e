Mirfak-HIF interface
====================

The engine ``hif`` has a write channel from the packet core on its north edge,
a transmit port and a credit return port to the PCIe controller on its south
edge, and an APB slave with the sensor alarm on its east edge. Everything but
the APB side runs on ``clk``. The APB side runs on ``pclk``, which is
asynchronous to ``clk``. These notes give what the testbench checks at these
ports. ``NUM_CLASSES`` sets the number of traffic classes, and a write's
class is its ``tc`` modulo ``NUM_CLASSES``. The engine is built with 4
classes, the RTL takes 4 to 8, and CONFIG reports the value.


Ports
-----

North edge, packet core, on ``clk``:

==============  ===  =====  =====================================================
port            dir  width  meaning
==============  ===  =====  =====================================================
``pkt_valid``   in   1      beat offered
``pkt_ready``   out  1      engine takes the beat
``pkt_data``    in   512    beat, byte *i* in bits 8 *i* + 7 to 8 *i*
``pkt_first``   in   1      first beat of a write (the engine frames by length)
``pkt_kind``    in   2      0 data, 1 completion, 2 interrupt, 3 reserved
``pkt_addr``    in   64     host byte address of the first payload byte
``pkt_len``     in   14     payload length in bytes
``pkt_tc``      in   3      traffic class
``pkt_ro``      in   1      relaxed ordering, data writes only
``pkt_seq``     in   16     sequence number
==============  ===  =====  =====================================================

South edge, PCIe controller, on ``clk``:

==============  ===  =====  =====================================================
port            dir  width  meaning
==============  ===  =====  =====================================================
``tx_valid``    out  1      beat offered
``tx_ready``    in   1      controller takes the beat
``tx_sop``      out  1      first beat of a TLP
``tx_eop``      out  1      last beat of a TLP
``tx_hdr``      out  128    TLP header on a beat with ``tx_sop``, zero on other
                            beats
``tx_data``     out  512    beat, lane *i* in bits 8 *i* + 7 to 8 *i*
``tx_strb``     out  64     lanes that carry payload
``fc_valid``    in   1      credit return offered
``fc_ready``    out  1      engine takes the return
``fc_tc``       in   3      traffic class of the return
``fc_ph``       in   8      posted header credits returned
``fc_pd``       in   12     posted data credits returned (16 bytes each)
``clk``         in   1      core clock, 1.0 GHz
``rst_n``       in   1      core reset, active low, asynchronous
==============  ===  =====  =====================================================

``tx_hdr`` and ``tx_sop`` are free while ``tx_valid`` is low.

East edge, on ``pclk``:

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``pclk``           in   1      APB clock, 100 MHz
``presetn``        in   1      APB reset, active low, asynchronous
``apb_psel``       in   1      APB select
``apb_penable``    in   1      APB enable
``apb_pwrite``     in   1      APB write
``apb_paddr``      in   13     byte address
``apb_pwdata``     in   32     write data
``apb_prdata``     out  32     read data
``apb_pready``     out  1      access ends
``apb_pslverr``    out  1      access failed
``sensor_alarm``   out  1      OR of the ALARM bits while
                               SENSOR_CTRL.alarm_enable is set, registered on
                               ``pclk``
=================  ===  =====  ==================================================

West edge, test: ``scan_in[19:0]`` (in), ``scan_out[19:0]`` (out), ``scan_en``
(in) and ``test_mode`` (in). Both must be low in functional operation.
``test_mode`` high makes each reset follow its pin directly. The scan chains
are inserted by the flow, so ``scan_out`` is constant in the RTL.
``sensor_alarm`` can toggle with the chain data during scan shift, and
function starts again with ``presetn`` and ``rst_n``.


Input channel
-------------

A beat transfers at a rising ``clk`` edge with ``pkt_valid`` and ``pkt_ready``
both high. ``pkt_ready`` may drop in any cycle. A write is 1 to 256 beats.
The sideband (``pkt_kind``, ``pkt_addr``, ``pkt_len``, ``pkt_tc``,
``pkt_ro``, ``pkt_seq``) is sampled on the first beat only. The engine counts
beats from the length, so ``pkt_first`` on a beat that it expects to continue
a write is ignored.

=====  ===========  ===========================================================
kind   write        payload
=====  ===========  ===========================================================
0      data         ``pkt_len`` 1 to 16,383 bytes in ``ceil(len/64)`` beats.
                    Payload byte *i* is byte *i* mod 64 of beat *i* / 64,
                    packed from byte 0 of the first beat whatever the address.
1      completion   one beat, ``pkt_len`` 4 to 16 bytes in bytes 0 to len - 1.
                    The bytes must not cross a 64-byte boundary in host
                    memory. The engine does not check this.
2      interrupt    one beat, MSI-X vector number in byte 0. Address and length
                    are ignored.
3      reserved     taken as a one-beat write and dropped. STATUS.kind_error
                    is set.
=====  ===========  ===========================================================

Each write's ``pkt_seq`` should be the previous write's plus one, modulo
2^16, reserved writes included. The first write after a core reset sets the
expectation. Any other value, a repeat included, sets STATUS.seq_error, and
the write is processed normally. Ordering never uses ``pkt_seq``.

``pkt_ready`` is low while:

- the core is in reset or initialising the MSI-X table (see Resets)
- the buffer bank that the engine must write next has no free line
- the write's class window or the completion queue is nearly full
- too many writes have been taken behind the oldest data write that has not
  retired
- the descriptor memory is being read (one cycle at a time)

A window memory holds 256 writes, and class *c* has every window memory *m*
with *m* mod ``NUM_CLASSES`` = *c* (two memories and 512 writes at 4 classes,
one at 8). A data write is held in its class window from the acceptance of its
last beat until its first TLP is granted. A class window takes a new data
write while it holds at most its capacity less 8 writes (504 with two window
memories, 248 with one). The completion queue holds 128 completions and
interrupts and takes a new one while it holds at most 120. Writes already past
this check still enter, so the input stalls with at most 4 more held than
these limits: at most 508 (or 252) writes in a class window and 124 entries
in the completion queue.

Every write takes an arrival tag, reserved writes included. Behind the
oldest data write that has not retired, the engine takes at most 32,751
writes of any kind, and it stalls only after it has taken at least 32,744 of
them. An accepted write is never lost or reordered against the rules below,
however long ``pkt_ready`` stays low.


Transmit port
-------------

A beat transfers at a rising ``clk`` edge with ``tx_valid`` and ``tx_ready``
both high. Once ``tx_valid`` is high, every ``tx_`` output holds until the
beat is taken. A TLP runs from the beat with ``tx_sop`` to the beat with
``tx_eop`` (both on a one-beat TLP).

Byte lane *i* of ``tx_data`` carries the host byte whose address is *i*
modulo 64, and ``tx_strb[i]`` marks the lanes that carry payload. A TLP's
beats run from the 64-byte aligned line that holds its first byte to the
line that holds its last byte. Lanes without a strobe are don't care.

The header is the 4-DW memory write form. ``tx_hdr[32k+31:32k]`` is DW *k*,
with bit 31 as the most significant bit of each DW as in the PCIe base
specification. Fields not listed are zero.

====  ========  ===============================================================
DW    bits      field
====  ========  ===============================================================
0     31:29     Fmt, 3'b011
0     28:24     Type, 5'b00000
0     22:20     TC
0     13        relaxed ordering (Attr[1])
0     9:0       length in DW
1     7:4       last DW byte enables, 4'b0000 for a one-DW TLP
1     3:0       first DW byte enables
2     31:0      address[63:32]
3     31:2      address[31:2]
====  ========  ===============================================================

For a TLP of *n* bytes at address *A*, the length is
``ceil((A + n) / 4) - floor(A / 4)`` DW. The first byte enables cover bytes
``A mod 4`` to ``min(3, A mod 4 + n - 1)`` of the first DW. For a TLP of two
or more DW the last byte enables cover bytes 0 to ``(A + n - 1) mod 4`` of the
last DW. For a one-DW TLP the first byte enables cover bytes ``A mod 4`` to
``A mod 4 + n - 1``. Requester ID, tag and No Snoop are zero.

Note that the 4-DW form is used for every address, also below 4 GB, where
the PCIe base specification asks for the 3-DW form. The controller converts
such headers (Mirfak-HIF integration notes, section Neighbours).

TLPs are cut as follows:

- A data write covering [*A*, *A* + len) is cut at every 256-byte aligned
  address inside it, so no TLP exceeds 256 bytes or crosses 4 KB. Its TLPs
  carry the write's TC and RO and leave in address order.
- A completion is one TLP of ``pkt_len`` bytes at ``pkt_addr`` with the
  write's TC and RO clear.
- An interrupt is one TLP of 4 bytes at the vector's MSI-X address (bits 1:0
  taken as zero), carrying the vector's message data on lanes ``A mod 64`` to
  ``A mod 64 + 3``, lowest byte first, with the interrupt's TC and RO clear.
  An interrupt sent from a pending bit has TC 0.

For example, a data write of 288 bytes at 0x1F0 leaves as three TLPs. The
first has 16 bytes at 0x1F0 (one beat, lanes 48 to 63, 4 DW). The second has
256 bytes at 0x200 (four beats, 64 DW). The third has 16 bytes at 0x300 (one
beat, lanes 0 to 15, 4 DW).


Credits
-------

The engine keeps a posted header counter and a posted data counter for each
class, both zero after a core reset. A return transfers at a rising ``clk``
edge with ``fc_valid`` and ``fc_ready`` both high, and adds ``fc_ph`` and
``fc_pd`` to the counters of class ``fc_tc`` modulo ``NUM_CLASSES``.
``fc_ready`` is low while the core is in reset and high otherwise. A returned
credit can be used by a grant from the third cycle after its transfer.

A TLP needs one header credit and ``ceil(L / 4)`` data credits, with *L* its
length in DW. Completions and interrupts use the credits of their class. A
TLP is granted only when its class counters cover it, and the counters never
go below zero. A completion or interrupt is granted only when its class has
at least 2 data credits, but it uses only what its TLP needs.

The controller's pool for each class must be at most 255 header and 4,095
data credits, so the counters cannot overflow. It must cover at least one
maximal TLP (1 header and 16 data credits), or such TLPs never leave. A class
granted in consecutive cycles needs the credits of both TLPs plus those of a
maximal TLP, so one class alone reaches one beat per cycle only with a pool
of more than 32 data credits.


Order and release
-----------------

- The data TLPs of one class leave in arrival order. The TLPs of one write
  leave in address order and are granted back to back while the class has
  credits. Between classes the order is free (weighted round robin, weights
  in output beats).
- A data write retires when ``tx_`` has taken the last beat of its last TLP.
- A completion or interrupt leaves only after every data write that arrived
  before it has retired. Completions and interrupts leave among themselves in
  arrival order, except that a masked interrupt is dropped to its pending
  bit and the interrupt sent from that bit leaves after its vector is
  unmasked.
- Without contention, a completion is presented on ``tx_`` (``tx_valid``
  high with its only beat) at most 12 cycles after the cycle in which
  ``tx_`` takes the last beat of the last earlier data write.

Each MSI-X entry has a 64-bit address, 32-bit message data and a mask bit,
and each vector has a pending bit. An interrupt whose earlier data writes
have retired is handled by its vector's mask bit, which counts until the
interrupt's grant:

- mask clear at the grant: its TLP is sent with the entry's address and data
- mask set at any time before the grant, also while the interrupt waits for
  credits: the pending bit is set, no TLP is sent, and the completions and
  interrupts behind it go on

The mask counts from the interrupt's release, once it is due and every entry
and pending vector ahead of it has been granted or dropped, until its grant.
A mask set and cleared again before that release has no effect.

A vector whose pending bit is set and whose mask is clear is sent, whatever
order the bit and the mask changed in:

- One interrupt TLP is sent for the vector, with TC 0 and the entry's
  address and data at its grant. Several interrupts dropped while the vector
  was masked give this one TLP.
- The pending bit clears at that grant. If the vector is masked again before
  the grant, no TLP is sent and the bit stays set.
- Such vectors are sent one at a time, each ahead of the next release from
  the queue. Whenever the TC 0 slot is free it takes the lowest-numbered
  vector that is pending and unmasked, and it keeps that vector until its
  grant or until the vector is masked. Each waits for the credits of class 0,
  and completions and interrupts of other classes wait behind it meanwhile.
- An APB write that clears a mask never waits for this. It completes like
  any other table access.

The engine commits an interrupt at its grant. Mask and entry are taken from
the table with every table write of an earlier core cycle applied, and after
the grant the TLP's address and data no longer change. Once a write that
sets a vector's mask has taken effect in the core, no interrupt for that
vector is granted. An interrupt granted before that can still start on
``tx_`` after the APB access has completed, because granted TLPs wait in the
builder (its grant queue of four entries and the output stages behind it)
while ``tx_ready`` is low or earlier TLPs are ahead of them. At the ports, an
interrupt is due once ``tx_`` has taken the last beat of every earlier data
write:

- After an APB write that sets a vector's mask has completed, and until a
  write that clears it starts, an interrupt TLP for that vector starts on
  ``tx_`` (``tx_sop`` with ``tx_valid``) only for an interrupt that was due
  before the write completed. Every other interrupt for the vector sets its
  pending bit.
- Each field of an interrupt TLP (address low, address high, data) carries
  the value of the last APB write to it that completed before the interrupt
  was due, or of a later one. Software masks a vector while it rewrites it
  to avoid a TLP with old and new fields mixed.
- Without contention, a masked interrupt sets its pending bit within 12
  cycles after it is due. A PBA read returns the pending bits as the core
  holds them when it serves the read, between the start and the end of the
  access. A pending bit reads 1 until the interrupt sent from it is granted.


Function mask (release 1.1)
---------------------------

Release 1.1 adds FMASK at 0x00C, whose bit 0 mirrors the Function Mask bit
of the MSI-X Message Control register (PCI Express Base Specification, MSI-X
Capability). It lives in the core and is reached through the same handshake
as the MSI-X table. While it is set, every vector counts as masked, in
addition to its own mask bit, under every rule of the section above:

- A write that sets FMASK takes effect in the core in one cycle, before its
  APB access completes. A write in core cycle *T* counts for grants from
  cycle *T* + 1 on: from then on no interrupt is granted, and an interrupt
  that was released or waits for credits is withdrawn with its pending bit
  set. An interrupt granted before that can still start on ``tx_`` after the
  APB access has completed, as for a vector's mask.
- After an APB write that sets FMASK has completed, and until a write that
  clears it starts, an interrupt TLP starts on ``tx_`` (``tx_sop`` with
  ``tx_valid``) only for an interrupt that was due before the write
  completed. Every other interrupt sets its vector's pending bit, within 12
  cycles after it is due without contention.
- FMASK neither reads nor changes the vectors' mask bits. A table write to
  a vector's entry, its mask included, takes effect as before while FMASK is
  set.
- A vector is sent from its pending bit only when its own mask and FMASK are
  both clear, by the rules above: in the order in which the TC 0 slot takes
  the vectors, one TLP for all the interrupts dropped meanwhile, TC 0, the
  entry's address and data at its grant, each waiting for the credits of
  class 0. Once the write that clears FMASK has taken effect in the core,
  each vector that is pending and whose own mask is clear is sent so. A
  vector still masked by its own bit waits for the write that clears that
  bit.
- Completions are not affected: they leave under the release rule whatever
  FMASK holds, and a pending vector held by FMASK never holds them back.
- A core reset clears FMASK. An APB reset alone does not, because it lives
  in the core: the first access after the APB reset reads the core's value.


Where requests meet
-------------------

=====================================  =========================================================
requests                               outcome
=====================================  =========================================================
APB write to a vector's table entry,   The write takes effect in the core in one cycle, for the
interrupt for that vector at the       table and the held interrupt alike, also while the table
queue head or sent from its pending    read that loads the head is in flight. A write in core
bit                                    cycle *T* counts for grants from cycle *T* + 1 on. The
                                       interrupt is sent with the values it finds at its grant,
                                       so its TLP carries either the written word or the one
                                       before it. It carries the written word if the write
                                       completed before the interrupt was due. An interrupt sent
                                       from its pending bit counts as due once the write that
                                       cleared its mask has started and class 0 has the credits
                                       for it.
APB writes to several words of a       The grant takes the whole entry at one instant. The TLP
vector's entry, interrupt for that     carries the entry as it stood after the first few of the
vector granted meanwhile               writes in their order, from none to all of them. Old and
                                       new words can therefore be mixed, but a word is new only
                                       if every word written before it is new as well. Software
                                       masks the vector while it rewrites it to avoid the mix.
APB write setting a mask, interrupt    The interrupt is withdrawn with its pending bit set, unless
for that vector released, waiting for  it was granted before the write took effect in the core.
credits or sent from its pending bit   A granted interrupt is sent even if ``tx_ready`` holds it
                                       until after the APB access completes.
APB write clearing a mask, interrupt   One interrupt is sent in either order: with its own TC if
for that vector falling due in the     it is released after the write has taken effect, or else
same core cycle                        from the pending bit with TC 0.
Two vectors unmasked with pending      Both writes complete without waiting. Both bits stay set
bits set, class 0 without credits      until their grants, and once class 0 has credits each
                                       vector sends one interrupt, in the order in which the
                                       TC 0 slot takes them: the one unmasked first, then the
                                       other.
APB table or PBA access, core in       The access ends with PSLVERR. A write may or may not
reset                                  take effect. The table is initialised again after the
                                       reset in any case.
APB table access, MSI-X                The access waits until the initialisation is done and
initialisation after a core reset      then completes normally. A PBA access does not wait, and
                                       reads the pending bits, which the reset has cleared.
FMASK write setting it, interrupt      The interrupt is withdrawn with its pending bit set, unless
released, waiting for credits or       it was granted before the write took effect in the core
sent from its pending bit              (write in core cycle *T*: granted in *T* or earlier). A
                                       granted interrupt is sent even if ``tx_ready`` holds it
                                       until after the APB access completes.
FMASK write clearing it, interrupt     One interrupt is sent in either order: with its own TC if
falling due in the same core cycle     it is released after the write has taken effect, or else
                                       from the pending bit with TC 0.
FMASK write clearing it, vectors       Each vector whose own mask is clear is sent once from its
pending, queue head ready for release  pending bit, the lowest first, with the entry at its grant,
                                       each ahead of the next release from the queue. A vector
                                       whose own mask is set stays pending until that mask is
                                       cleared.
FMASK set, write to a vector's mask    The vector's mask bit changes in the table as without
                                       FMASK, and no interrupt of the vector is sent. After FMASK
                                       clears, the vector is sent from its pending bit only if its
                                       own mask is clear then. Whichever of the two is cleared
                                       last, one TLP leaves for the vector, once that write has
                                       taken effect.
FMASK set or cleared, vector mask      The two writes take effect in the core in the order in
write to a vector in flight            which the core serves them, each in one cycle. An
                                       interrupt is sent only after both clear, and withdrawn at
                                       whichever sets first.
FMASK set, write to a vector's         The write takes effect as without FMASK. The TLP sent after
address or data                        FMASK clears carries the entry at its grant.
FMASK set, PBA read                    The PBA read returns the pending bits as the core holds
                                       them: each interrupt dropped while FMASK is set reads 1.
FMASK access, core in reset            The access ends with PSLVERR and reads 0. FMASK is 0 after
                                       the reset. As for table and PBA accesses, the APB side
                                       judges the core's reset by STATUS[8]: an access whose setup
                                       falls while STATUS[8] still reads 1 after ``rst_n`` rose
                                       ends with PSLVERR, and one that the core acknowledged just
                                       before its reset was asserted can end without it.
FMASK access, MSI-X initialisation     The access does not wait for the initialisation and
after a core reset                     completes normally.
APB reset with FMASK set               FMASK stays set in the core. The first access after the
                                       APB reset reads 1. An FMASK write that the APB reset cuts
                                       takes effect whole or not at all.
Core reset with FMASK set              FMASK clears with the pending bits. The first interrupts
                                       after the reset are handled by the vectors' own mask bits,
                                       which the initialisation sets.
APB write clearing an ALARM bit, new   The event wins, and the bit stays set.
alarm in the same ``pclk`` cycle
Write clearing alarm_enable, event     A SENSOR_CTRL write clears alarm_enable at the edge at
                                       which an alarm event lands. Both take effect. The ALARM
                                       bit sets, and ``sensor_alarm`` is low after the edge.
Write setting alarm_enable, event      A SENSOR_CTRL write sets alarm_enable at the edge at which
                                       an alarm event lands. Both take effect. The ALARM bit
                                       sets, and ``sensor_alarm`` is high after the edge.
ALARM clear and SENSOR_CTRL write      They never share a cycle, because APB carries one access
                                       at a time. Each takes effect at its own access edge, and
                                       back to back the two edges are two ``pclk`` cycles apart.
ALARM clear, then SENSOR_CTRL write    At the clear's edge the written bits clear unless an event
                                       sets them there, and ``sensor_alarm`` follows them with
                                       the old alarm_enable. At the write's edge it follows them
                                       with the new alarm_enable. Written with alarm_enable set,
                                       ``sensor_alarm`` is high after the write's edge only if
                                       ALARM is not zero then, from a bit that the clear did not
                                       write or from an event at the clear's edge or later.
SENSOR_CTRL write, then ALARM clear    At the write's edge ``sensor_alarm`` follows the ALARM
                                       bits with the new alarm_enable, and the bits stay as they
                                       are. At the clear's edge the written bits clear unless an
                                       event sets them there. Written with alarm_enable clear,
                                       ``sensor_alarm`` falls at the write's edge and stays low.
SENSOR_CTRL written 2'b11 at edge *A*  As in release 1.1, ``sensor_alarm`` follows ALARM.
                                       Sampling goes on, or starts at *A* + 1 if enable was
                                       clear, and then the first event can land at *A* + 2.
SENSOR_CTRL written 2'b10 at edge *A*  Sampling stops after *A*, and ``sensor_alarm`` follows
                                       ALARM. If enable was set, an event from the code
                                       registered at *A* can still land at *A* + 1 and raise
                                       ``sensor_alarm``, and SENSOR keeps that code.
SENSOR_CTRL written 2'b01 at edge *A*  ``sensor_alarm`` is low from *A* on, and events set ALARM
                                       bits as before. Sampling goes on, or starts at *A* + 1 if
                                       enable was clear, and then the first event can land at
                                       *A* + 2.
SENSOR_CTRL written 2'b00 at edge *A*  ``sensor_alarm`` is low from *A* on, and sampling stops
                                       after *A*. If enable was set, an event from the code
                                       registered at *A* can still land at *A* + 1 and sets its
                                       ALARM bit only, and SENSOR keeps that code.
APB reset with alarm_enable clear      At the first ``pclk`` edge after ``presetn`` falls, or the
                                       one after it (see Resets), alarm_enable returns to 1,
                                       ALARM clears and ``sensor_alarm`` is low. The port does
                                       not rise on the way. With a code at or above its
                                       threshold, the next event lands at edge 4 after
                                       ``presetn`` rises (see Resets), and ``sensor_alarm`` rises
                                       with it unless a SENSOR_CTRL write clears alarm_enable at
                                       that edge.
APB reset during a SENSOR_CTRL write   The access is abandoned. Whether or not the write took
                                       effect, SENSOR_CTRL holds its default of 2'b11 and ALARM
                                       is clear from the first ``pclk`` edge after ``presetn``
                                       falls, or the one after it (see Resets), and
                                       ``sensor_alarm`` is low from there. If the reset is taken
                                       one edge late, the write can take effect at its access edge
                                       before that, and the port follows it there.
First SENSOR_CTRL write after presetn  With edges counted as in Resets, a write whose setup cycle
                                       ends at edge 1, 2 or 3 is taken up at edge 3 and takes
                                       effect at edge 4, and a later one at its own access edge.
                                       Edge 4 is also the first edge at which an event can set an
                                       ALARM bit. Both count. With an event at edge 4, a write of
                                       2'b01 leaves the bit set and ``sensor_alarm`` low, and a
                                       write of 2'b11 raises ``sensor_alarm`` with the event.
Core reset with alarm_enable clear     Nothing changes, whatever SENSOR_CTRL and ALARM hold.
                                       alarm_enable, enable and ALARM keep their values, events
                                       go on, and ``sensor_alarm`` keeps following them.
SENSOR_CTRL access, core reset         A SENSOR_CTRL or ALARM access during a core reset, or
                                       in the first ``pclk`` cycle after ``rst_n`` rises, ends
                                       in its first access cycle and takes effect at its access
                                       edge, as at any other time.
APB write clearing a STATUS bit, new   The event wins. The bit reads 0 until the clear is
event in the core cycle that takes     acknowledged and 1 after that.
the clear
Two WEIGHT writes in quick succession  The core takes the last value. A weight change takes effect
                                       between two grants, at no defined grant.
Credit return and a grant of the same  Both apply. The grant is judged without the return.
class in one cycle
Writer and reader on one buffer bank   The reader goes first. The writer takes the other bank, or
                                       ``pkt_ready`` drops for the cycle if that bank has no free
                                       line.
Two completions                        They leave in arrival order, one TLP each, each under the
                                       release rule.
Completion and the data head of its    Priority goes to the next TLP of the write granted last,
class ready in one cycle               then to the completion, then to round robin. The order
                                       between the completion and later data is free.
Masked interrupt at the queue head,    The interrupt is dropped with its pending bit set. The
completions behind it                  completions go on.
Unmasked pending interrupt, queue      The pending interrupt goes first.
head ready for release
Core reset, write in progress on       The write is lost whole, including its accepted beats. The
``pkt_``                               packet core must start a new write after the reset.
Core reset, TLP in progress on         ``tx_valid`` drops at once. The controller, reset with
``tx_``                                ``rst_n``, drops the cut TLP and returns its whole pool.
Core reset, credit return offered      ``fc_ready`` is low, so the return waits for the end of the
                                       reset.
APB reset, APB access in progress      The access is abandoned. A weight transfer that it cuts
                                       leaves the core with either the old or the new weight. A
                                       table write that it cuts takes effect whole or not at all,
                                       and not at all if it was still waiting for the MSI-X
                                       initialisation. The next access is served with its own
                                       address and data.
=====================================  =========================================================


Registers
---------

Registers are 32 bits wide at byte addresses, and ``apb_paddr[1:0]`` is
ignored. Unmapped addresses read 0 and ignore writes without an error.
Register accesses end with ``apb_pready`` in their first access cycle,
except just after an APB reset (see Resets). A register write takes effect
at the ``pclk`` edge that ends the cycle in which ``apb_pready`` is high,
called its access edge below. A register read returns the value that the
register holds in the cycle before the one in which ``apb_pready`` is high.
Table, PBA and FMASK accesses go through the core and take a handshake each
way; an FMASK access completes only once it has taken effect in the core.
They complete within 64 ``pclk`` cycles once the core has finished
initialising, and end with ``apb_pslverr`` if the core is in reset. An
access that ends with ``apb_pslverr`` reads 0.

=================  ============  ======  ==============================================
address            name          access  fields (default)
=================  ============  ======  ==============================================
0x000              ID            RO      32'h4D484946
0x004              CONFIG        RO      [3:0] ``NUM_CLASSES``
0x008              STATUS        RW1C    [0] seq_error, [1] kind_error, sticky;
                                         [8] core_in_reset, RO, live
0x00C              FMASK         RW      [0] function mask (0), release 1.1; in
                                         release 1.0 an unmapped address
0x010 + 4 *c*      WEIGHT[c]     RW      [7:0] weight of class *c* in output beats (16)
0x040              SENSOR_LIMIT  RW      [9:0] temperature threshold (10'h3C0),
                                         [23:16] droop threshold (8'hC0)
0x044              SENSOR        RO      [9:0] last temperature code,
                                         [23:16] last droop code
0x048              ALARM         RW1C    [0] temperature alarm, [1] droop alarm, sticky
0x04C              SENSOR_CTRL   RW      [0] enable (1), [1] alarm_enable, alarm
                                         output enable (1), release 1.2
0x800 + 4 *k*      PBA[k]        RO      bit *j* is the pending bit of vector 32 *k* + *j*
0x1000 + 16 *n*    MSIX[n]       RW      +0 address[31:0] (bits 1:0 read 0),
                                         +4 address[63:32], +8 message data,
                                         +0xC [0] mask
=================  ============  ======  ==============================================

Notes on the fields:

- WEIGHT exists for *c* < 8. A weight of 0 acts as 1. For *c* at or above
  ``NUM_CLASSES`` it reads 0 and ignores writes. A write takes effect in the
  core within 16 ``pclk`` cycles.
- STATUS[1:0] show a core event within 8 ``pclk`` cycles. Writing 1 clears a
  bit, and the cleared bits read 0 from the next access on. The bits are
  kept in the core, and the clear takes effect there a few cycles later. An
  event in or after the core cycle in which the clear arrives sets its bit
  again, and it shows once the clear's acknowledge has come back to the APB
  side. A sequence or kind error is a core event when the engine takes the
  write's first beat from its input skid, which can be any time after the
  beat's transfer while the input waits for room. A core reset clears both
  bits. An APB reset alone does not, because they live in the core, and the
  first access after the APB reset reads their core value. STATUS[8] follows
  the core's reset within 4 ``pclk`` cycles of its assertion and of the
  synchronizer's release.
- At every ``pclk`` edge that finds SENSOR_CTRL.enable set, the sensor
  registers its temperature and droop codes, and SENSOR shows them. At the
  next edge ALARM[0] is set if that temperature code is at or above its
  threshold as it stands after the edge that registered the code (a
  SENSOR_LIMIT write whose access edge is that edge counts), and ALARM[1] if
  that droop code is at or above its threshold, taken the same way.
  Such a setting is called an alarm event. A write to enable at access edge
  *A* therefore changes sampling from edge *A* + 1 and events from edge
  *A* + 2. After a write of 0, SENSOR keeps the code registered at *A* and
  the last event can land at *A* + 1. After a write of 1, the first event
  can land at *A* + 2.
- ``sensor_alarm`` is a register on ``pclk``. After every ``pclk`` edge it
  is high exactly when ALARM is not zero and SENSOR_CTRL.alarm_enable is
  set, both as they stand after that edge. A SENSOR_CTRL write therefore
  changes the port only at its access edge, and no input reaches the port
  without passing a register. alarm_enable gates only the port. While it is
  clear, events still set ALARM bits, which read and clear as before, and
  setting it while an ALARM bit is set raises ``sensor_alarm`` at the access
  edge. Software clears ALARM before it sets alarm_enable, to avoid
  reporting events from the time the output was disabled.
- SENSOR_CTRL bits 31 to 2 read 0 and ignore writes. A write sets enable
  from bit 0 and alarm_enable from bit 1, and the two act independently. In
  release 1.1 bit 1 reads 0 and ignores writes. While alarm_enable is set
  the block behaves as release 1.1, except that SENSOR_CTRL reads 3 where
  release 1.1 read 1.
- Software writes SENSOR_CTRL with bit 1 set, 3 to sample with the alarm
  output on, or changes it by read-modify-write. A write of 1, which
  software written for release 1.1 uses to turn sampling on, now also
  clears alarm_enable. Sampling and ALARM then work as before, but
  ``sensor_alarm`` stays low until a write sets bit 1 again.
- PBA ignores writes. MSI-X entries are 256 (*n* < 256). Vector control bits
  other than the mask read 0.
- FMASK bits 31 to 1 read 0 and ignore writes. The section Function mask
  gives its rules. Unlike the table and PBA, an FMASK access does not wait
  for the MSI-X initialisation after a core reset.


Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through the engine's own two-stage
synchronizer. Each must be low for at least 40 ns. Either may be asserted at
any time, alone or together with the other, and released in either order.

Core reset (``rst_n``):

- From its assertion ``pkt_ready``, ``tx_valid`` and ``fc_ready`` are forced
  low combinationally, so none of these ports transfers at a ``clk`` edge
  that finds ``rst_n`` low. Because they fall with ``rst_n`` and not at a
  ``clk`` edge, the packet core and the controller are reset with ``rst_n``
  as well (Mirfak-HIF integration notes, section Resets).
- Staged writes and TLPs not yet taken are lost. Credit counters are zero,
  pending bits clear, STATUS[1:0] clear and the core's class weights return
  to 16.
- ``fc_ready`` rises in the cycle after the synchronizer's release, within
  5 ``clk`` cycles of ``rst_n`` rising.
- The core then sets every MSI-X entry to address 0, data 0 and mask set,
  which takes 256 cycles, and raises ``pkt_ready`` only after that. Table
  accesses wait for it. PBA and FMASK accesses do not.
- The APB side sends all WEIGHT values to the core when it sees the core
  leave reset. APB registers other than STATUS[1:0] keep their values,
  SENSOR_CTRL.alarm_enable included. ALARM and ``sensor_alarm`` do not see
  the core reset.
- The controller returns its whole pool after the reset.

APB reset (``presetn``):

- APB registers return to their defaults (SENSOR_CTRL.enable and
  alarm_enable to 1), ALARM clears and ``sensor_alarm`` falls. This happens
  at the first ``pclk`` edge after ``presetn`` falls, or one edge later if it
  falls close to that edge. STATUS[1:0] keep their core value (see
  Registers).
- The reset never raises ``sensor_alarm``. The port is low from the edge
  that takes the reset, and at an edge before it the port follows ALARM
  and alarm_enable as in Registers.
- ``apb_pready`` is low until the APB side leaves reset through its
  synchronizer. An access whose setup cycle falls within 3 ``pclk`` cycles
  after ``presetn`` rises is taken up then and may see up to 3 wait states.
  Every later register access answers in its first access cycle.
- Counting ``pclk`` edges from the first that finds ``presetn`` high (a rise
  close to an edge can be taken one edge later), the APB side leaves reset
  after edge 2. The first register write can take effect at edge 4. The
  first alarm event can land at edge 4 as well, from the code that the
  sensor registers at edge 3, and codes registered during the reset set no
  ALARM bit.
- The core keeps running with the weights it last received, so WEIGHT reads
  16 while the core may still use an older weight. The next WEIGHT write
  sends the whole set of weights to the core.

An access in the first cycle after either reset ends follows the rules
above. A beat offered in the first ``clk`` cycle after ``rst_n`` rises waits
for the MSI-X initialisation, and a return offered then waits for
``fc_ready``.
