Mirfak-HIF specification
========================

The engine takes placement, completion and interrupt writes from the packet
core on one 512-bit channel, stages their payload and sends them to the PCIe
controller as memory write TLPs. Data writes of different traffic classes
leave out of order. A completion or interrupt write leaves only once every
earlier data write has been accepted by the controller. The block ``hif`` is
one flat level in ASAP7 at 1.0 GHz with 21 SRAMs and the sensor macro, in a
4:1 strip between the packet core (north) and the controller (south).

What is seen at the ports and registers is given in the interface
specification (Mirfak-HIF interface). These notes cover how we build it and
why the sizes and margins are what they are.


Units
-----

===================  ==================================  ==========================================
unit                 memories                            job
===================  ==================================  ==========================================
``hif_stage``        buffer, 8 x fakeram_256x128         input skid, sequence check, arrival tags,
                                                         slot allocation, payload writes, link table
``hif_window``       window, 8 x fakeram7_256x32;        per-class queues of data writes, head
                     descriptors, 2 x fakeram_256x128    prefetch, issued tags, oldest tags
``hif_arbiter``      none                                credit counters, two-stage credit check,
                                                         weighted round robin, TLP cutting
``hif_tlp``          none                                reader, read register, rotation, merge,
                                                         header, output skid, retire events
``hif_completion``   completions, 2 x fakeram7_64x256;   completion queue, head register, MSI-X
                     MSI-X, 1 x fakeram_256x128          table and pending bits, release
``hif_regs``         none                                APB registers, sensor, alarm, crossings
===================  ==================================  ==========================================

SRAMs, clock gates and synchronizers sit behind wrappers (``hif_sram_*``,
``hif_clock_gate``, ``hif_sync``, ``hif_reset_sync``). Window memory *m*
serves class *m* mod ``NUM_CLASSES``, so all 21 SRAMs stay in use at any class
count from 4 to 8. We build four classes (see Size), so every class has two
window memories and 512 window entries, and a write's class is its TC
modulo 4.

Every write gets a 16-bit arrival tag in input order. Ordering inside the
engine uses only these tags and serial arithmetic. ``pkt_seq`` feeds the
sequence check and nothing else.


Size
----

The number of traffic classes moves the size most. The RTL takes 4 to 8, and
we chose the value whose synthesized netlist comes nearest the planned 50,000
standard cells. The counts are with clock gating on every register enable of
four bits or more, at the slow corner:

=======  ======  =========  ====
classes  cells   area um²   run
=======  ======  =========  ====
4        49,342  8,190      s3
6        54,903  9,161      s4
8        61,853  10,095     s2
=======  ======  =========  ====

So ``NUM_CLASSES`` = 4. The netlist of the frozen RTL (commit 36179d8) has
50,014 cells and 8,362 um² of cells. These counts are taken before placement,
clock tree and repair, which add buffers.


Pipeline
--------

The input path is a two-entry skid. Its enables come from ``pkt_ready`` and
internal state only, so ``pkt_valid`` drives no wide enable. There are no
separate write registers per bank: the head entry of the skid drives the
macro write pins of both banks. In the head's cycle the writer parses the
beat, checks the room flags, picks its bank and takes that bank's next free
line, which is held ready in a register, and the beat is written at the
clock edge that ends the cycle. The writer can only choose its bank in that
cycle, because the reader's bank is known no earlier, so the clock gates sit
on the skid entries. The descriptor write and the push into the window are
registered and reach the window in the next cycle.

A data write is pushed into its class window when its last beat has been
written, so it is eligible for issue only when all its beats are staged.
Completions and interrupts enter the completion queue no earlier than the
push of the data write before them would, so a completion never reaches the
release compare before an earlier write shows in the oldest tags.

Output path, one stage each after the grant:

- grant queue (four entries), whose head the reader decodes
- read address from the reader's slot register (the R stage)
- SRAM read into the read queue (two entries), which serves as the read
  register
- rotation of each 32-byte half by the write offset modulo 32
- cross stage that takes each byte from its own or the other half (the only
  stage whose 512 wires cross the strip), merged with the previous rotated
  beat of the write, into the two-entry output skid on ``tx_ready``

Completions and interrupts need no buffer read. Their payload (completion
bytes 0 to 15, or the interrupt's message data in bytes 0 to 3) enters the
read queue on lanes 0 to 15 with a rotation of the address modulo 64, skips
the R stage and passes the rotator like data. With the pipeline empty, a
completion grant reaches ``tx_valid`` in 4 cycles.

Throughput is one beat per cycle in and out for writes of 128 bytes or more.
A write that is not 64-byte aligned leaves in one beat more than it arrived
in, so the sustained figure is measured on aligned writes.


Buffer and bank schedule
------------------------

The 32 KB buffer holds 512 beat slots, each a line of one of two banks. Macro
*k* of a bank holds bytes 16 *k* to 16 *k* + 15 of a beat. The macros are
single-ported, and one beat in and one beat out per cycle keeps every macro
busy in every cycle, so no fixed placement of beats survives an arbitrary
read order. We therefore give the reader its bank first:

- The reader reads strictly in TLP order. The bank of its slot is busy.
- The writer puts each beat in the other bank, at a line from that bank's
  free list. With the reader idle it takes the bank in which the beat's
  class has fewer beats, and on a tie the bank with more free lines.
- If the writer's bank has no free line, the input stalls for that cycle.
- A slot is freed once the reader has taken its last byte, so a class
  without credits holds only its own slots.
- The one exception to the reader's priority is the balance rule below,
  which keeps a held class from filling one bank.

The link table (512 x 9 flops) chains the slots of each write,
``link[s(n)] = s(n+1)``. The reader follows it with a one-cycle lookup and
no register in the loop, which keeps the read rate at one beat per cycle.
The table is placed beside the reader's slot register. In the first placement
of the four-class netlist (run p3) every path, this loop and the rotator's
cross stage included, met timing at SS with at least 42.2 ps to spare, with
ideal clocks (an estimate, as it rests on the SRAMs' abstract timing).

The descriptor of a data write is stored in the descriptor memory of its
first slot's bank, at that slot's line, so the 512 descriptors need no
allocator of their own. The window's head prefetch copies it into flops
before the first TLP of the write is granted, so the slot can be reused as
soon as it is freed.

Held class and the balance rule
-------------------------------

A class without credits keeps its beats in the buffer. With the reader's
bank first, each of them lands in whichever bank the reader is not reading
when it arrives. Under a regular interleave of writes the reader's bank in
those cycles repeats, so the held beats can collect in one bank, which then
fills while the other still has free lines. From then on every beat must be
written to the bank that the reader also needs, and input and output share
one single-ported bank at about 0.5 beat per cycle (review item F3).

The writer therefore counts, for each class, its beats in bank 0 less those
in bank 1, adding on each write and subtracting on each slot release. The
reader passes the class of each released slot with it. A beat is written to
the bank being read, and that read waits one cycle (``read_yield``), when
all of the following hold:

- the reader is reading and the beat would commit in this cycle
- the bank left to the writer has fewer than 64 free lines
- the beat's class waits for credits: the arbiter flags, one cycle late,
  each class whose write at the window head or open in the arbiter is not
  covered by its credits
- the beat's class already has 16 or more beats more in that bank than in
  the other
- the reader's bank has a free line

A class that is being sent needs no such help, because the reader takes
its beats out of both banks. After a controller pause it can hold hundreds
of beats with both banks low, and a yield would then cost an output cycle
for every beat that it skews, while the input goes on at one beat per
cycle. So a read waits only while a class without credits has many beats
staged. The output then has cycles to spare, because the held class takes
input cycles without giving the reader work. The yield is decided from
registered counts and flags and the skid head, and only masks the read
enable of the bank and the reader's commit.

Run ``+test=held`` measures this case. One class has no credits and gets 2-
to 5-beat writes (128 to 320 bytes, aligned and unaligned), either at random
(20 to 35 % of the writes) or one in every two to four writes, while the
other three classes stream 2- to 5-beat writes with pools of 64 header and
1,024 data credits. Each trial runs until the buffer is full. None of the
held beats leaves, so the testbench knows how many the buffer holds. A cycle
has room while they are at most 448, which leaves 64 beats (one eighth of
the buffer) for the other classes' beats between their write and the release
of their slot. The other classes never held more than 19. In every cycle with
room the input must take the offered beat, and the other classes must send
their share of a full-rate input, less those 64 beats. The figures are
counted in windows of the held share of the buffer. Trials 14 to 21 repeat
each fixed interleave below with every held write 64-byte aligned and of
full length, because the mix of aligned and unaligned writes can miss an
interleave that lines up with the reader's banks. The interleave of 3-beat
held writes among 4-beat writes runs three times, since whether it lines up
depends on the drawn classes and 4 KB cuts.

On the RTL as frozen (commit 36179d8, run h1), with the reader's bank always
first and the free-line counts steering only idle cycles, five of the ten
trials at 128 bytes or more failed. With the balance rule (run h2) all ten
pass:

=========================  ===========  ========================  ===================
held writes                other        run h1: first refusal     run h2: input, sent
                           writes       with room, worst window   of offered (beats
                                        input                     per cycle)
=========================  ===========  ========================  ===================
2-5 beats, 20 to 35 % of   2-5 beats    none                      1.0000, kept up
writes at random
2 beats, every 2nd write   2 beats      none                      1.0000, 0.49 of 0.50
2 beats, every 3rd write   2 beats      378 held beats, 0.6156    1.0000, 0.66 of 0.67
2 beats, every 4th write   5 beats      331 held beats, 0.5283    1.0000, 0.88 of 0.88
3 beats, every 3rd write   2 beats      386 held beats, 0.7251    1.0000, 0.56 of 0.57
3 beats, every 4th write   4 beats      378 held beats, 0.7279    1.0000, 0.79 of 0.80
3 beats, every 2nd write   5 beats      387 held beats, 0.6530    1.0000, 0.62 of 0.63
=========================  ===========  ========================  ===================

The run prints its worst trial at 128 bytes or more as
``FIGURE held_class_input_beats_per_cycle`` and
``FIGURE held_class_output_beats_per_cycle``: 0.8254 and 0.7268 against
0.8826 offered in run h1, and 1.0000 and 0.6144 against 0.6249 offered in
run h2.

Four trials with one-beat held writes are reported and not judged, because
the throughput target covers writes of 128 bytes or more. One held write in
every three among 3-beat writes, the case of F3, put every held beat in one
bank in run h1 and refused from 251 held beats on, and takes every beat with
room in run h2. At random the one-beat trials take 0.99 beat per cycle with
room. One held write in every two among 2-beat writes is held back by the
descriptor memory port, since every one-beat write needs a descriptor write
of its own: 0.88 beat per cycle in run h1 and 0.86 in run h2, printed as
``FIGURE held_class_one_beat_input_beats_per_cycle``. This stays a limit
below the throughput target.


Credit loop
-----------

Each class has posted header and data counters (12 and 16 bits), filled by
``fc_`` returns through an input register. A TLP needs one header credit and
``ceil(DW/4)`` data credits. Arbitration has two stages.

Stage A
  registers two bits per class from its counters less the debit register,
  which holds the grant of the cycle before: the counters cover the head TLP,
  and they cover the head TLP plus a maximal TLP (1 header and 16 data
  credits). For the completion requester stage A keeps a pair of bits of its
  own for every class, with a need of 1 header and 2 data credits. A class
  with no eligible head write gets two zero bits.

Stage B
  grants one TLP per cycle. Priority goes to the next TLP of the write granted
  last, then to the completion requester, then to weighted round robin over
  the classes. For the class granted in the cycle before, stage B uses the
  second bit.

Weighted round robin keeps a deficit per class in output beats, and a grant
subtracts its TLP's beats. A ready class with deficit left is granted first,
searching from the class granted last. A new round starts in any cycle in
which no ready class has deficit left, no class with deficit left is loading
its next write or waiting only for issue room, and some class is ready or
loading. Every class then adds its weight (0 acts as 1), and a class that
kept deficit without being ready starts again from its weight.

A refill may add several rounds at once. Let 2^j be the fewest rounds, j
from 0 to 8, after which some ready class would have deficit left. For j of
2 or more the refill adds 2^(j-1) rounds, which leave every ready class
still without deficit. The result is that of as many refills in a row,
except that a class that is not ready and gets deficit back only in the
last of them starts from its weight. Debt of up to 128 beats at weight 1 is
thus paid off in at most seven refill cycles instead of up to 128, and the
class is granted in the cycle after.
Four rules keep the shares fair and the output busy:

- A ready class without deficit left may be granted against its next share,
  but only while its deficit plus its weight is above 0, so no class runs
  more than one round ahead. This grants the first TLP of a round in the
  cycle in which the round starts, and keeps the output busy while a class
  with deficit left loads its next write.
- While a class with deficit left loads its next write, or waits only for
  issue room, the round stays open.
- A class with no write, neither open in the arbiter nor at its window head,
  forgets its balance, and its deficit returns to 0.
- Debt stops at 128 beats. Without the limit a class that had run alone
  built up debt and was starved once the others returned (117 to 12 beats
  for weights of 12 and 4).

While every class stays backlogged, each class's output beats after *R*
rounds lie within its weight plus one write's beats of *R* times its weight.
The later TLPs of a write are granted without a deficit check, so a class
of long writes builds debt that later rounds pay off. Because a refill of
several rounds changes no share, a ready class with credits waits no longer
than those few refill cycles while no class with deficit left is ready or
holds the round open, and the grant queue covers them.

In every cycle the counters subtract the debit register and add the return
register. Stage A subtracts the debit register as well, so every grant sees
every earlier debit while one class can still be granted in every cycle. The
head TLP's need is a register that changes in the cycle after each grant, so
stage A always sees the head that the next grant will use.

A completion is checked against 2 data credits, the most that 16 bytes can
span, but debited with the credits that its TLP uses (1 or 2, and 1 for every
interrupt), because the controller returns exactly what a TLP used. A debit
of 2 for every completion would leak a credit on each one-credit TLP until
the class stopped (model case M5). Any other grant ends the continuation of
a write, and the next TLP of that write then reads its shared beat again.


Window and release
------------------

Each class window is an in-order queue of data writes (first slot, tag,
kind) in its window memories. A push and the prefetch read share the single
port through a one-entry write buffer with bypass. Three head entries per
class sit in flops, and the window presents the head through a 2:1
multiplexer behind them, selected by ``head_pop``, so one class alone gets a
new write every two cycles and sustains a stream of 2-beat writes.

The arbiter pops the head write with its first TLP. It keeps its own copy of
the open write's fields for the later TLPs, so the window can present the
next write at once. A popped write enters its class's issued FIFO (8 tags in
flops), and ``issue_room`` is checked at the first TLP only. Retirement reads
no SRAM. A write retires when ``tx_`` accepts the last beat of its last TLP.

For each class the window keeps the tag of its oldest unretired data write
in flops. A completion or interrupt is released when no class holds an
unretired data write with an earlier tag. The release path is counted from
the cycle in which the controller accepts the last beat of the last earlier
data write. Each row names what the registers hold in that cycle and the
work done on it:

=====  ===========================================================
cycle  step
=====  ===========================================================
1      retire event
2      oldest tag of that class, compare across classes
3      release request, arbitration with its credit check
4      grant
5      grant queue head, payload sent into the read queue
6      read queue, half rotation
7      rotated beat, cross stage and merge
8      output skid, ``tx_valid`` high
9-12   spare
=====  ===========================================================

The testbench measured 8 cycles as the worst case (run ``+test=latency``).

For an interrupt, the head register also holds the MSI-X entry. The held copy
follows every table write to its vector until the grant, also one that lands
while the table read that loads the head is still in flight (model case M2).
A table write in core cycle *T* affects grants from cycle *T* + 1 on. The
mask bit is tested in every cycle up to the grant, not once at release. An
interrupt whose vector is masked when it is due sets its pending bit and
leaves the queue, so completions behind it go on. One that was released but
not yet granted is withdrawn to its pending bit if software masks its
vector meanwhile (model case M1).

The completion unit offers the arbiter one request at a time
(``cpl_req_valid`` with class, TC, address and byte count). The request's
fields follow table writes until the grant and are fixed from the grant on,
so the TLP carries the address and data that the entry held at the grant.
Unlike a valid/ready offer, ``cpl_req_valid`` can fall without a grant:

- for a short pause around a table write to the requested vector, so that
  no grant uses an entry that is changing
- when the interrupt is withdrawn

Stage B therefore grants only on the request of the current cycle.

Pending bits are served by level. Whenever the TC 0 slot is free, it is
loaded from the lowest-numbered vector whose pending bit is set and whose
mask is clear. Its interrupt is offered ahead of the queue head's next
release and waits for the credits of class 0. Completions of other classes
wait behind it meanwhile, which cannot deadlock, because the controller
returns every credit. The pending bit clears at the grant, not at the load,
and the mask is tested up to the grant here as well, so a withdrawal leaves
the bit set and the vector is sent once it is unmasked again. Two
consequences matter to software:

- An unmask in the same cycle as the drop that sets the pending bit still
  sends one interrupt.
- Vectors unmasked while class 0 has no credits are all sent once credits
  return, the one unmasked first and then the rest lowest number first. The
  APB writes that unmask them never wait for the slot.

The input stalls when a class window or the completion queue is nearly full,
and when a new tag would lie too far ahead of the oldest unretired data
write. These flags are registered where they are computed (window,
completion unit) and reach the stage a cycle late, and writes that have
passed the check by then still enter. Each flag therefore keeps a margin,
and the input stalls with at most 4 more held than the flag's limit:

- ``class_room`` is asserted while the class holds at most its capacity less
  8 writes: 504 with two window memories, as every class has at four
  classes, and 248 with one. A write counts as held from its push until its
  first TLP is granted. The input stalls with at most 508 (or 252) held, and
  run ``+test=full`` stalled it at 508.
- ``cpl_room`` is asserted while the completion queue holds at most 120 of
  its 128 entries. The input stalls with at most 124 held, and run
  ``+test=full`` stalled it at 124.
- ``tag_room`` is deasserted once the registered next tag is 32,748 or more
  ahead of the tag of the oldest unretired data write. The stall point is
  2^15 - 16 (32,752), which leaves room for writes still in the pipeline,
  and ``tag_room`` stops tag assignment 4 tags earlier because it is
  registered. The window's oldest tag may lag behind the true oldest, never
  run ahead of it, so the distance is never underestimated. Up to three
  writes more can wait untagged in the input skid. At the ports the input
  takes at most 32,751 writes behind the oldest unretired data write and
  stalls after at least 32,744 of them (run ``+test=order`` stalled it after
  32,749).

With these margins, every live data tag is less than 2^15 behind the newest
one, and serial arithmetic orders every completion correctly against every
earlier data write. A completion that waits long for credits may then see
data written more than 2^15 tags after it as earlier and wait for it as well.
That costs latency, never order.


Resets
------

Each domain has its own synchronizer (asynchronous assertion, synchronous
release in two stages). Units use the synchronizer output as a synchronous
reset, because the scan flops have no asynchronous reset. ``test_mode``
bypasses the synchronizers. The bypass selection is built from an AO22 and
an inverter of the kit inside the synchronizer. Synthesis left free had
mapped it with a redundant term through which ``rst_n`` reached every
register even with ``test_mode`` held low.

Core reset alone (``rst_n``)
  ``pkt_ready``, ``tx_valid`` and ``fc_ready`` are forced low by the
  synchronizer output from the assertion on. They fall combinationally with
  the asynchronous assertion, not at a ``clk`` edge, so the packet core and
  the controller's interfaces are reset with ``rst_n`` too (integration
  rule). All core state is cleared, including staged writes, credit
  counters, pending bits and the core copy of the class weights (back to
  16). After the release the core writes every
  MSI-X entry (256 cycles, address 0, data 0, masked) and only then raises
  ``pkt_ready``. The APB side sees the core's reset level through a
  synchronizer, ends a pending table access with PSLVERR, and sends all class
  weights again when the core leaves reset. The controller drops a TLP that
  the reset cut and returns its whole pool once ``fc_ready`` is high. A
  write that the reset cuts on ``pkt_`` is lost whole, and the packet core
  starts with a new write after the reset.

APB reset alone (``presetn``)
  The APB registers return to their defaults, ``sensor_alarm`` falls and an
  access in progress is abandoned. STATUS[1:0] are not among them. They live
  in the core, survive the APB reset and read their core value again once
  the APB side has left reset. The core keeps running with the weights it
  last received, until the next WEIGHT write sends the whole set again. The
  data registers of each crossing are not reset, so a transfer that the
  reset cuts delivers either the old or the new value. A table access that
  is still waiting in the core is cancelled (see Clock domain crossings).
  The APB side leaves reset through its own synchronizer, so an access whose
  setup cycle falls within 3 ``pclk`` cycles after ``presetn`` rises is
  taken up once that reset ends and may see up to 3 wait states. Every
  other register access answers in its first access cycle.

Both together
  Either may be released first. After both, the core's weights equal the
  APB registers (the defaults, unless software has written them since),
  because the core resets its copy and the APB side resends on seeing the
  core leave reset.

Minimum lengths:

- ``rst_n`` at least 40 ns. The APB side must see the core's reset level so
  that a pending table access ends with PSLVERR. That takes up to three pclk
  edges through a two-flop synchronizer (one edge may be lost to
  metastability) and one more for the APB state machine, so four pclk
  periods. The core's own pipelines need two clk edges, which the
  synchronizer gives at any length.
- ``presetn`` at least 40 ns. The APB side drops every request at the first
  pclk edge of the reset, and the core side drops its acknowledge within three
  clk cycles of seeing that. Four pclk periods hold the APB side in reset well
  past that point, so its synchronized acknowledges start from the true low
  level when it leaves reset.

Either reset may be asserted at any time, alone or with the other.


Clock domain crossings
----------------------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous.

===========================  ===========  =========================================
crossing                     direction    scheme
===========================  ===========  =========================================
class weights                APB to core  bundle held under a request, 4-phase
                                          handshake through ``hif_sync``
MSI-X table and PBA access   APB to core  same, with read data returned under
                                          the acknowledge
STATUS clear                 APB to core  same
STATUS flags                 core to APB  ``hif_sync`` on each sticky level
core reset level             core to APB  ``hif_sync`` on a level
sensor codes                 none         registered on ``pclk`` inside the macro
===========================  ===========  =========================================

A side starts a new request only when its synchronized acknowledge is low.
The bundle is stable for the whole request. For the weights and the STATUS
clear, the receiving side samples it once it sees the request. Each crossing
path is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period. The request needs at least two cycles of the receiving clock to pass
the synchronizer, so a bundle that settles within one core period is stable
before it is sampled.

A table access can wait in the core, for the MSI-X initialisation after a
core reset or for the table port. The core therefore samples its bundle when
the access executes, not when it first sees the request, and cancels without
an acknowledge a request whose synchronized level falls while it waits. An
APB reset drops the request, so an access that it cuts while the access
waits has no effect, and the access that software starts after the reset is
served with its own bundle.

The STATUS error bits are sticky in the core, where the events occur. A
write of ones sends a clear to the core, and the APB side hides the bits
being cleared from the next access on, until the core has taken the clear
and its flags have come back through their synchronizers. So software never
reads a bit that it has just cleared, and an event that the core sees at or
after the clear shows again once the clear is done.


Floorplan
---------

The outline follows from the synthesized netlist at 46 % utilization,
counting cells, taps and macros, at 4:1. Before synthesis we planned with
22,090 um² of macros and sensor and about 9,500 um² of cells (about 50,000
cells), which gave about 520 x 130 um. The trial netlist of commit 331a7ae
(48,604 cells, 8,196 um²) gave a die of 517.7 x 131.5 um (run p3), on which
the positions below were worked out. At RTL freeze the netlist of commit
36179d8 (50,014 cells, 8,362 um²) sets the outline, which never grows after
this:

==========  ================================  ============
outline     size (um)                         area (um²)
==========  ================================  ============
die         519.426 x 131.760                 68,440
core        517.266 x 129.600 from (1.080,    67,038
            1.080)
==========  ================================  ============

Utilization is 46.0 % at the start and 50.8 % after routing (run r3). With
the balance rule's cells (run r5) it is 46.1 % at the start and 50.8 %
routed, in the same outline. The
frozen outline is 1.7 um wider and 0.3 um taller than that of run p3, which
moves the macros by at most 1.7 um in x and 0.15 um in y. The sensor keeps
its place on the bump column. These figures rest on the SRAMs' abstract
views and are estimates.

Macro list (sizes from the kit's abstracts):

===============  ===================  ===============  =====  ===========
memory           macro                size (um)        count  area (um²)
===============  ===================  ===============  =====  ===========
buffer           fakeram_256x128      16.72 x 84.0     8      11,236
descriptors      fakeram_256x128      16.72 x 84.0     2      2,809
MSI-X table      fakeram_256x128      16.72 x 84.0     1      1,404
window           fakeram7_256x32      8.36 x 42.0      8      2,809
completions      fakeram7_64x256      33.25 x 46.8     2      3,112
sensor           ``hif_sensor``       24 x 30          1      720
total                                                  22     22,090
===============  ===================  ===============  =====  ===========

In y the core's 129.3 um (1.1 to 130.4 um of the die) holds three bands.
The middle band is 84 um, the height of a 256x128 macro, and runs from 23.8
to 107.8 um. The south band below it (22.7 um) holds the read registers,
rotator and output registers in lane order, and the north band above it
(22.7 um) holds the input registers in lane order. Macros keep R0 or MY, so
their M4 pins on one side face a 12 um channel. Two macros stacked in one
column stand 1.6 um apart (twice the row halo), so the stacked columns are
taller than the middle band and reach into both outer bands:

- window columns, 2 x 42 + 1.6 = 85.6 um, by 0.8 um at each end
- the completion column, 2 x 46.8 + 1.6 = 95.2 um, by 5.6 um at each end,
  which leaves 17.0 um of the south and north bands below and above it

The cluster in the middle of the strip holds every memory but the buffer, in
one row of the middle band, with the sensor column among them:

- descriptor pair facing one channel: 2 x 16.72 + 12 = 45.4 um
- two window pairs, each two stacked columns facing one channel:
  2 x (2 x 8.36 + 12) = 57.4 um
- completion column facing the MSI-X table across one channel:
  33.25 + 12 + 16.72 = 62.0 um
- sensor with its 5 um halo: 24 + 10 = 34 um

That is 150.9 um of macros and keep-out and 198.9 um with the four channels.
The MSI-X table has no channel of its own, because its pins face the
completion column's channel. The buffer needs two pairs per side (a bank 0
and a bank 1 macro of one lane group facing a channel), 2 x 45.4 = 90.9 um
of a lane span of 136.6 um, which leaves 45.7 um per side, 11.4 um on each
side of a pair. The lane spans end at 26.5 % and start at 73.5 % of the core
width, which on the fixed outline gives:

===============  ========================================================
x (um)           contents
===============  ========================================================
0 to 137.7       byte lanes 0 to 31, buffer lane groups 0 and 1
137.7 to 380.0   cluster: descriptor, window, completion and MSI-X memories,
                 arbiter, window and completion logic, sensor column
380.0 to 517.7   byte lanes 32 to 63, buffer lane groups 2 and 3, APB
                 registers at the east end
===============  ========================================================

The cluster's 242.3 um leave 43.4 um between its macros. The sensor is
placed first, on a VDD bump column (see below), and the pairs are spread
evenly on either side of it, with three gaps of 10.4 um to the west and
three of 4.1 um to the east. As placed in runs p3 and p4:

=========================  ===============  ===============
columns                    macros x (um)    channel x (um)
=========================  ===============  ===============
buffer lane group 0        12.5 to 58.0     29.2 to 41.2
buffer lane group 1        80.8 to 126.3    97.5 to 109.5
descriptors                148.1 to 193.5   164.8 to 176.8
window memories 0 to 3     203.9 to 232.6   212.3 to 224.3
sensor with its halo       243.0 to 277.0   none
window memories 4 to 7     281.1 to 309.8   289.5 to 301.5
completions and MSI-X      313.9 to 375.9   347.2 to 359.2
buffer lane group 2        391.4 to 436.9   408.2 to 420.2
buffer lane group 3        459.7 to 505.2   476.5 to 488.5
=========================  ===============  ===============

No channel overlaps a macro or the sensor's keep-out. The overlaps are in y,
where the stacked window and completion columns reach into the register
bands as listed above.

Byte *k* of ``pkt_data`` and byte *k* of ``tx_data`` share an x position
along their edges (about 4.3 um per byte, 0.54 um per ``pkt_`` pin and 0.48
um per ``tx_`` pin with the strobes), so a beat travels straight down through
its lane group. Only the rotator's cross stage spans the strip, as bytes *k*
and *k* + 32 lie about 380 um apart. The sideband pins sit in the middle of
the north edge above the cluster. ``tx_hdr``, the ``tx_`` controls, ``fc_``,
``clk`` and ``rst_n`` sit in the middle of the south edge. APB and
``sensor_alarm`` leave on the east edge, scan on the west edge. The pin
counts per edge are given in the integration notes.

The south edge is the tightest. In run p3 the trial global route overflowed
by 1,425 tracks, all on horizontal layers and 0.1 % of the die above
capacity, and in run p4 by 1,845 tracks (estimates, since the macros are
abstracts). Both were worst at (345, 16) um. That spot lies in the south
pin band of the header, transmit controls and credit pins, where they meet
the builder's output registers, and under the completion column, where the
south band is only 17.0 um high. That band is the place to widen before
detailed routing.

The sensor sits in a column of its own near the middle of the strip (243.0
to 277.0 um with its halo), inside the middle third of the long axis (172.6
to 345.1 um). It is centred on the VDD bump column at 260 um and stands at
y = 65 to 95 um (60 to 100 um with its halo), between the bump rows at 60
and 100 um, whose two sites feed ``VDD_SNS`` (see Power). It has a 5 um
placement halo and a routing blockage on M1 to M7 over its outline, and its
pins face north. Macros obstruct M1 to M4 only, so M5 to M7 cross them.


Clocking
--------

``clk`` enters at the middle of the south edge. The tree is balanced across
the strip so that port registers on both long edges lie within 30 ps of the
mean arrival, which the port budgets are taken against. Clock slew at
register pins is at most 60 ps at TT.

On the final layout of run r5 the ``clk`` tree has an insertion delay of
311 ps at SS, 230 ps at TT and 184 ps at FF over its 16,443 registers, with
a spread of 52, 34 and 27 ps. Port registers lie within 21 ps of the mean
at every corner, and clock slew at register pins reaches 27.0 ps at TT.
``make clock-report`` gives these figures for each clock, mode and corner.

SRAM clock pins are clocked about 60 ps early. This covers most of the SRAMs'
50 ps hold at SS and TT. The early arrival shrinks to 30 to 45 ps at FF, so we
leave room beside the SRAM pins for hold buffers.

``pclk`` has a small tree for the APB registers and the sensor. Clock gates
(ICG with SE on ``scan_en``) are instantiated on the input skid entries, the
read queue entries, the rotation and merge registers, the output skid
entries, the completion unit's fetch and head registers and the APB register
bank. Synthesis turns every other register enable of four bits or more into
a clock gate as well (1,068 gates in run s2), in place of a hold multiplexer
on every bit. In ``shift`` both clocks run at 10 ns.


Power
-----

Rails run on M1 and M2. M5 straps pick up the rails and the SRAMs' M4 supply
pins. The mesh is M8 (horizontal) and M9 (vertical) with via stacks down to
M5. Signals stay on M1 to M7.

Bump assumption. We take the chip's bumps as a 40 um grid from the block's
corner, columns at x = 20 + 40 *k* (13 columns) and rows at y = 20, 60 and
100 um, with VDD in the columns at x = 20 + 80 *k* (seven, including both
ends and the middle at 260 um) and VSS in the columns at x = 60 + 80 *k*
(six). Each bump feeds a 16 um pad on M9, and the IR analysis is fed only
there. The two sites of the middle VDD column nearest the sensor (x = 260,
y = 60 and 100 um) feed ``VDD_SNS``, and the core mesh is built around them.
That leaves 19 VDD and 18 VSS bumps.

Straps. As first planned, M5 straps were 0.12 um wide at a 5.4 um pitch per
net, and M8 straps 1.6 um wide at a 10.8 um pitch per net, so that each net
had 15 % of the layer. M9 straps lie on the bump columns of their net. The
IR run on that grid (run r1) confirmed the VDD risk beside the sensor column
described below, with 6.0 % of drop. The grid as built has M5 straps of
0.216 um at a 2.7 um pitch per net and two 1.6 um M8 VDD straps for each M8
VSS strap in every 10.8 um, so VDD has 30 % of M8 and VSS 15 %.

Currents. The SRAMs draw 64 mW (4 mW per 256x128, 2 mW for each other), the
cells about 45 mW and the sensor 0.5 mW from its own supply. The core draws
about 110 mW, or 157 mA at 0.7 V. That is 8.3 mA for each of the 19 VDD
bumps and 8.7 mA for each of the 18 VSS bumps. The densest part of the macro
band carries about 4 uA/um² averaged over a strap span.

IR budget. The limit is 3 % (21 mV) on VDD drop and on VSS rise, and 2 %
(14 mV) on ``VDD_SNS`` less VSS at the sensor's pins. The flow's kit data
gives no resistance for M8 and M9, so we take M7's 0.40 ohm per square for
both until the IR run reports its own. For a strap layer carrying a uniform
density *j* over a length *L* from its feed, with a fraction *d* of the layer
given to the net, the drop is *j* x 0.40 x *L*² / (2 *d*). The table gives
each net at its worst point, at the densest current:

======================================  ==========  ==========
segment                                 VDD (mV)    VSS (mV)
======================================  ==========  ==========
M9 pads and straps to M8                2           2
M8, 15 % of the layer per net           8.6         19.4
via stacks M8 to M5, two cuts a level   2           2
M5 straps (0.12 um, 5.4 um pitch)       1.0         1.0
M1 and M2 rails                         0.1         0.1
sum                                     13.7        24.5
limit                                   21          21
======================================  ==========  ==========

The M8 figures follow from the formula. VDD has a column at both ends, so
its worst point is 40 um from a column. VSS's worst points are the strip
ends, 60 um past the outermost VSS column, which is why the VSS share is
larger. On paper VSS at the strip ends is over its limit.

The sensor draws 0.71 mA. Its ``VDD_SNS`` strap runs on M9 between its two
pads across the sensor, about 40 um, and M8 bars over the sensor's M7 supply
pins take the place of the core's M8 VDD straps there, with a drop well
under 1 mV. The core's M8 VSS straps pass over the sensor's VSS pins. The
sensor stands midway between the VSS columns at 220 and 300 um, where the
core's VSS rises by up to 13.7 mV on the same count, so the sum comes to
about 14.7 mV against 14 mV.

The sensor column also weakens the core's VDD grid. The two sites of the middle VDD column feed
``VDD_SNS``, and the sensor's M8 bars take the place of the core's M8 VDD
straps over it, so core cells beside the sensor column draw VDD along M8
from the columns at 180 and 340 um, twice as far as elsewhere. The table's
VDD figures hold away from that column only. On this model the core VDD
drop beside the sensor comes to about 26 mV against 21 mV (Design review,
row F7). Run r1 confirmed it with 6.0 % of drop there, and the grid as built
gives VDD two M8 straps for each one of VSS.

The figures above were the plan, on M7's sheet resistance and the densest
current at the worst point. Sign-off judges 3 % on every net, so a project
script holds the sum of the ``VDD_SNS`` drop and the VSS rise at the
sensor's pins to 14 mV from the IR report's voltages.

Results on the grid as built (run r5, static, fed only at the bumps,
estimates):

==========================  ==================  ================================
net                         worst               where
==========================  ==================  ================================
VDD drop                    2.49 % (17.4 mV)    clock buffer beside the sensor
VSS rise                    2.07 % (14.5 mV)    west buffer memories
``VDD_SNS`` drop            0.29 % (2.02 mV)    sensor
sensor pins, drop and rise  12.64 mV            limit 14 mV
==========================  ==================  ================================


Scan
----

Every flop except the reset synchronizers is a scan flop (SDFH, which has no
asynchronous reset). Flops are swapped after the floorplan and stitched by
location after the first global placement into 20 chains balanced within
10 % in length. A chain that passes from ``clk`` to ``pclk`` flops has a
lockup latch, and no chain ends on a synchronizer's first stage. A project
script shifts a pattern through every chain in simulation. In ``shift``
(``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 10 ns and every port
is held to 2 ns.


Timing budget
-------------

At SS a flop-to-flop path has 1000 ps less 30 ps uncertainty and 25 ps setup,
derated by 5 %, less 94 ps of clock to output (SDFH, slowest), which is about
806 ps. About 20 ps of derate on the unshared part of the clock tree leaves
about 785 ps of logic and wire per stage.

============================  =========================================  ===========
path                          budget                                     logic, wire
============================  =========================================  ===========
flop to flop                  (1000 - 30 - 25) / 1.05 - 94 - 20          785 ps
SRAM read to read register    218 ps + 10 %, early clock not counted     670 ps
flop to SRAM write pin        60 ps early clock, 50 ps setup + 10 %      720 ps
``pkt_`` input to register    400 ps outside, 25 ps setup                545 ps
register to ``pkt_`` output   400 ps outside, 94 ps clock to output      476 ps
``tx_``, ``fc_`` input        450 ps outside                             495 ps
register to ``tx_`` output    450 ps outside                             426 ps
APB and ``sensor_alarm``      5 ns outside, on a 10 ns ``pclk``          about 4.9 ns
============================  =========================================  ===========

We register every SRAM output before logic of any depth. The long wires are
the rotator's cross stage (up to about 380 um) and the control broadcast to
the lane groups, each given a register of its own, and the reader's
next-slot loop through the link table, which stays one cycle and is placed
together with the reader. No ready or valid input fans out to a 512-bit
enable in the same cycle. Placed timing at SS with scan flops, clock gates,
derates and uncertainty must be within 5 % of the period before routing.


Testbench
---------

The self-checking testbench is written from the interface specification. It
compares every TLP with what it expects from the writes that it sent, checks
the port and register rules in every cycle, and is run once for each
``+test`` value below (``random`` with three seeds in one run). It reads the
class count from CONFIG. Every run passes at four and at eight classes
(``NUM_CLASSES`` = 8).

===============  ==============================================================
run              what it drives and checks
===============  ==============================================================
``workload``     the sustained workload defined below, ``FIGURE
                 sustained_beats_per_cycle`` (at least 1.0), then one class
                 of 512-byte writes and the workload again, each after
                 ``tx_ready`` is held low for 400 cycles with the input
                 running, ``FIGURE pause_one_class_beats_per_cycle`` and
                 ``pause_workload_beats_per_cycle`` (at least 1.0 over 8,000
                 cycles)
``latency``      24 trials of one or two held data writes with a completion or
                 interrupt behind them, credits given so that nothing contends,
                 ``FIGURE release_latency_cycles`` (at most 12)
``order``        one class alone at one beat per cycle, unaligned 1 KB writes
                 of two classes, credit pauses, weighted shares, a sequence gap
                 and step back, the tag-distance stall, and a completion
                 behind a write of its class held open by its credits while
                 earlier writes of that class are in flight
``held``         one class without credits while three stream, until the
                 buffer is full (see Held class and the balance rule),
                 ``FIGURE held_class_input_beats_per_cycle`` and
                 ``held_class_output_beats_per_cycle``, and for the aligned
                 trials ``held_class_aligned_input_beats_per_cycle``
``credits``      each class starved to exactly one TLP's header or data
                 credits, completions and interrupts of one class, completions
                 on a small pool that must stay whole, one class without
                 credits while the others stream, beat shares against the
                 weights (below), a header-bound pool on the last class
                 with a completion swept across a data grant of its class,
                 and the rate at small weights (below)
``msix``         held interrupts whose vector is rewritten, masked and
                 unmasked, also after release and before the grant and while
                 the entry is read, an unmask swept across the drop to the
                 pending bit, two vectors unmasked while class 0 has no
                 credits, pending bits in every PBA word, interrupt lanes
``table_sweep``  a table write to an entry's three words moved one core
                 cycle at a time across the interrupt's release from the queue,
                 from its pending bit, and behind a completion that waits for
                 credits, with one TLP of old or new words in write order
``full``         full completion queue, class window and buffer, a beat that
                 comes 400 cycles late, gaps inside long writes
``reset``        each reset alone in mid-traffic and mid-TLP, both together,
                 each reset in each cycle of a table access, an APB reset
                 cutting a table write that waits for the initialisation,
                 scan-mode resets
``apb``          every register, unmapped addresses, STATUS and ALARM clears,
                 two STATUS writes 0 to 5 ``pclk`` apart whose second clears
                 nothing followed by a new event, STATUS across an APB reset,
                 sensor samples, table and PBA accesses
``random``       mixed traffic with random credits, ready, bubbles, reserved
                 kinds, sequence glitches and APB traffic
``cases``        two directed cases written by the reference model (lanes and
                 vectors), compared beat by beat
===============  ==============================================================

The sustained workload has the controller accept freely: ``tx_ready`` stays
high, each class has a pool of 64 header and 1,024 data credits, and credits
come back 2 to 8 cycles after use, with no pauses. The packet core sends
64-byte aligned data writes of two to five beats over every class without a
gap, and about a quarter of them cross 4 KB. The class weights are unequal (4, 8,
16 and 32 beats at four classes). Weighted round robin and the 4 KB cuts
make the read order differ from the arrival order, and the run checks that
some data TLPs leave out of arrival order. The figure is the lower of beats
in and beats out per cycle over a window of 8,000 cycles, stretched until
the staged beats are back at their level at its start.

The weight cases stage every class's writes before any credit is
returned, then give each class the credits of its whole backlog in one
return with ``tx_ready`` high, and count output beats per class until the
first class runs dry:

=============================================  ===========================
weights and writes                             checks
=============================================  ===========================
4, 8, 16, 32, 28 writes of one 256-byte TLP    shares by weight
1 and 255, 50 such writes each                 shares by weight
every weight 1, then every weight 0, 7 writes  equal shares
of two TLPs per class
192 with 4 KB writes, 32 with one-TLP writes   no borrowing at the debt
                                               limit
=============================================  ===========================

Each count must lie within two weights plus the larger of the class's own
write and one write of every class scaled by its weight share, of the
class's share of all counted beats. That follows from the rules of the
Credit loop section: every class starts with its weight as deficit, and
after *R* refills a class has sent between *R* and *R* + 2 weights plus one
write.

Weights must not set the rate. The credits run stages, at every weight 1
and with ``tx_ready`` low, a 4 KB write of one class, a 256-byte write of
another and a second 4 KB write of the first. Once ``tx_ready`` rises the
132 beats must leave with at most 2 idle cycles between the first and the
last (``FIGURE weight_one_burst_idle_cycles``). It then streams 4 KB and
256-byte writes, each aligned to its size, of random classes without a
gap, with the credits of the sustained workload, at every weight 1 and at
every weight 4. Each is measured like the sustained workload and must reach
one beat per cycle (``FIGURE weight_one_mix_beats_per_cycle`` and
``weight_four_mix_beats_per_cycle``).

A class whose credits are withheld while the input runs at one beat per
cycle makes output idle unavoidable, so that scenario belongs to the order
run. There one class at a time has its returns held for 400 of every 600
cycles while three classes stream, and the run checks that nothing is lost
and that the input never refuses beats for two cycles in a row while the
buffer has room.

Sign-off's mutant check runs on these runs. Three mutants survive at four
classes (mutants 5, 21 and 98), and at eight the last two (mutants 26 and
102 of that draw), for which no test can be written:

- Mutant 5 holds bit 0 of the weight at 0 in the arbiter's one-round sum
  ``after_rounds[c][0]``. That sum is read only through its sign
  (``reach[c][0]``), and the refill's choice reads that only OR'ed with the
  two-round reach, which every class with one-round reach also has, since
  its weight is at least 1. So the mutant changes no output. This rests on
  the reasoning here, and sign-off's own proof did not decide it within
  its time.

- Mutant 21 inverts ``deferred_write_ahead`` in the completion unit's
  request. An interrupt released from its pending bit then leaves one
  cycle later, and a table write that lands in that cycle acts on it. The
  ports see the trace of an engine whose table write landed one cycle
  later, which the interface allows, so no port test can tell them apart.
  The ``table_sweep`` run meets it at every offset: in the cycle where the
  write and the release meet, the original sends the new word and the
  mutant the old one, and one offset earlier the reverse. Both are legal,
  because the write completes on APB about 60 cycles after it lands.
- Mutant 98 holds ``table_start`` at 1 on the table word's select, so the
  word is loaded again in every cycle. It is read only while an access runs,
  and its inputs do not change then, so the mutant is equivalent.

Two mutants that exist only at eight classes are killed by directed cases:
bit 4 of the last class's header count stuck at 1 in the completion check
(the header-bound pool in ``credits``), and bit 1 of the last class's read
pointer of issued tags stuck at 0 (the held-open write in ``order``).



Protocol models
---------------

Two Murphi models check the ordering and credit protocol before the RTL. They
run with ``make model`` (Debian package ``rumur``, C compiled with
``-O2 -mcx16``), outside CI.

==========================  ===========  ============  ========  ==========
model                       states       rules fired   time      result
==========================  ===========  ============  ========  ==========
messages, three writes      4,555,915    19,657,005    5 s       no error
pipeline                    2,673,105    14,586,606    30 s      no error
messages, four writes       169,376,179  783,845,047   432 s     no error
==========================  ===========  ============  ========  ==========

Times are on the idle 15-core build machine (the pipeline model took 66 s
while other jobs loaded it), the four-write run with 8 threads
and 8 GB. That run is too long for ``make model``, which keeps three writes
(``WRITES`` in the model).

The messages model has the packet core, the staging unit, the class windows,
the reader with its merge register, the completion unit with one MSI-X
vector, software on APB and the controller as agents. A step that meets a
message its state does not expect fails an assertion. It checks:

- order: no completion or interrupt before every earlier data write is
  accepted, data TLPs of a class in arrival order, completions in arrival
  order
- credits: conserved exactly, never below zero, and the controller never
  receives a TLP beyond its pool
- data: every TLP carries its own write's payload, read from the slots it
  was staged in or from the merge register
- MSI-X: no interrupt is presented while its vector is masked or with an
  address that software has replaced, and no more interrupt messages than
  interrupt writes
- deadlock: every run ends with all writes done (deadlock detection
  ``stuck`` with a final rule enabled only then)

Its size is three writes (any mix of one- and two-beat data writes of either
class, completions of either class, interrupts of class 1), three buffer
slots, two window and two completion entries per queue, pools of 2 header
and 3 data credits, and three APB accesses (mask, unmask, new address). Three
writes are the fewest at which two data classes, a split write, a completion
and a masked interrupt with a completion behind it all meet.

The pipeline model runs the arbiter and release path one rule per clock
cycle at two classes, with the credit counters, debit register, return
register, stage A bits, the continuation and round-robin state, class
windows with their issued part, the completion queue with head, compare and
release registers, two TLPs between arbiter and ``tx_``, the retire
register and the room flags. Tags are 3 bits (2^15 becomes 4), stored
relative to the next tag, which is exact because the design only compares
tag differences. Besides the credit and order checks it holds every live
data tag within half the tag range. For deadlock it checks that from every
reachable state, with no new writes, ``tx_ready`` high and every held credit
returned, the work left (weighted so that no step raises it) never grows and
falls within 16 cycles, so every state drains. Six cycles are enough, and
five are not.

What we decided in writing them:

- Stage A bits are zero for a class with no eligible head, and the head TLP's
  need changes in the cycle after each grant.
- The completion requester has its own pair of stage A bits.
- A completion is checked against 2 data credits and debited with what it
  uses.
- The mask bit is tested up to the grant.
- An APB write to the head's vector updates a table read in flight too.
- The room flags keep margins, as given under Window and release.

What they found. Each case below failed in the model with the change shown,
and passes with the design as specified. Each is checked in the testbench
run named in the last column.

====  ===============================================  ===========  =====  =============================  ===========
case  change to the model                              failure      steps  fix                            run
====  ===============================================  ===========  =====  =============================  ===========
P1    ``class_room`` meaning room for one more write   window       5      a reserve (two entries in the  ``full``
                                                       overflow            model, 8 in the RTL)
P2    ``tag_room`` stalling only at a distance of      completion   24     stall earlier (one tag in the  ``order``
      2^15 from the registered next tag                passes an           model, 20 in the RTL)
                                                       earlier
                                                       write
P3    stage B using the first bit for every class      counter      7      second bit for the class       ``credits``
                                                       below zero          granted in the cycle before
                                                                           (R1)
P4    stage A not subtracting the debit register       counter      8      subtract the debit register    ``credits``
                                                       below zero
M1    mask tested at release only                      masked       16     test up to the grant           ``msix``
                                                       interrupt
                                                       sent
M2    head copy updated only once loaded               replaced     7      update the read in flight as   ``msix``
                                                       address             well
                                                       sent
M3    masked interrupt waiting at the head             deadlock     30     pending bit and drop (C2)      ``msix``
M4    write eligible before its last beat is staged    second beat  7      eligible after push (C3)       ``full``
                                                       finds the
                                                       write
                                                       issued
M5    completion debited with its checked need         deadlock     24     debit what the TLP uses        ``credits``
====  ===============================================  ===========  =====  =============================  ===========

The steps are the rules (cycles in the pipeline model) of the shortest
trace. In P1 three writes of one class arrive in consecutive cycles while its
window has two free entries. In P2 a class-0 write waits for credits while
class 1 streams. A completion tagged exactly 2^15 after it does not count it
as earlier and is granted first. In M1 an interrupt is released
while its class has no credits, software masks the vector, and the interrupt
is granted when the credits return. In M2 software moves the vector in the
cycle after the head's table read. In M5 every completion leaks one data
credit until a later one never finds two.

To see that the pipeline model reaches the cases that matter, we also ran it
with properties that must fail. It reached a stall on the tag distance with a
write waiting (5 cycles), grants of one class in consecutive cycles (7), a
completion granted in the cycle after a grant of its class (7), a completion
granted while the other class holds a write (7), two completions between
arbiter and ``tx_`` (14) and a full class window with no header credits (8).

What they leave out:

- beats in the pipeline model (a write enters in one cycle) and the bank
  schedule in both (the writer takes the lowest free slot)
- the class weights (plain round robin) and the descriptor port stall
- resets, the MSI-X table initialisation and APB reads
- in the pipeline model, two-TLP writes and completions in class 0 only,
  completions that need and are checked against one data credit (so that a
  completion can follow a grant of its class with a pool of 3), and returns
  of everything a class holds at once
- the APB crossing, which the messages model takes as one step, so M1 is
  checked against the table in the core rather than against the end of the
  APB access

Release 1.1 extends the messages model with the function mask. Software gets two more APB
writes, one that sets FMASK and one that clears it, each taken as one step like the vector's own
accesses, and makes four accesses in all. While FMASK is set the vector counts as masked at the
release, while the interrupt is requested and for the pending bit. Completions are released as
before.

================================================  ==========  ============  ======  ==========
model                                             states      rules fired   time    result
================================================  ==========  ============  ======  ==========
messages, three writes, function mask (1.1)       10,800,030  63,320,195    57 s    no error
================================================  ==========  ============  ======  ==========

The time is with 4 threads (226 s of CPU, 470 MB). Four APB accesses are the fewest at which a
pending vector has both masks set and then cleared in either order. With three, neither order is
reached.

Besides the checks above, it checks that:

- no interrupt is granted while FMASK is set
- every interrupt is either sent once or leaves the pending bit set, and no TLP is sent from a
  pending bit that no interrupt set
- the queue head never waits for a pending vector while FMASK is set, so FMASK holds no
  completion
- no run ends with the vector pending while both masks are clear. Every run of the model is
  finite, so with the deadlock check such a vector is sent on every path.

What we decided in extending it:

- A vector that can be sent from its pending bit goes ahead of the queue head, which waits
  meanwhile, as in the RTL. The release 1.0 model let the head go first.
- FMASK changes neither the vector's mask bit nor its pending bit.

====  ===============================================  ============  =====  ==============================  =====
case  change to the model                              failure       steps  fix                             run
====  ===============================================  ============  =====  ==============================  =====
M6    pending release tested against the vector's      interrupt     7      ``deferred_masked`` and the     ``msix``
      mask only                                        sent under           search stopped while FMASK is
                                                       FMASK                set
M7    FMASK tested at release only                     interrupt     7      ``head_masked`` and             ``msix``
                                                       sent under           ``deferred_masked`` up to the
                                                       FMASK                grant, request lowered in the
                                                                            reply cycle of the set
M8    pending search not stopped by FMASK              completion    9      ``search_valid`` low while      ``msix``
                                                       held                 FMASK is set
M9    search enabled again by a table write only       deadlock      19     search result from the current  ``msix``
                                                                            ready bits one cycle after the
                                                                            clear
M10   interrupt dropped under FMASK alone discarded    interrupt     6      a dropped head sets its         ``msix``
                                                       lost                 pending bit under either mask
M11   FMASK set also sets the pending bit              interrupt     3      FMASK changes no pending bit    ``msix``
                                                       with no
                                                       cause
====  ===============================================  ============  =====  ==============================  =====

In M7 the interrupt is released and FMASK is set before its grant. In M8 an interrupt on an
unmasked vector is dropped under FMASK and the completion behind it waits for a search that
still shows the vector. Without the invariant on the head the same change deadlocks in 14 steps.
In M9 three interrupts are dropped on a masked vector, the vector is unmasked, and FMASK is set
and cleared before the pending grant, so no vector is sent. The steps are the rules after the
start state, with one thread.

We also ran it with properties that must fail. It reached a pending vector sent after both masks
were set, its own mask cleared last (10 steps) and FMASK cleared last (10), a completion granted
while the vector is held pending by FMASK (11), a requested interrupt withdrawn by FMASK alone
(7), a granted interrupt not yet taken by the controller when FMASK is set (7) and a pending
vector sent with an address that software changed under FMASK (9).

What the extension leaves out:

- the FMASK crossing, which the model takes as one step, so the rule is checked against FMASK
  in the core rather than against the end of the APB access
- the registered search and the deferred slot (the model sends a pending vector in one step),
  which the testbench races cover
- more than one vector, so the lowest-first order is left to the reference model and the
  testbench
- resets, so the core reset's clearing of FMASK


RTL freeze
----------

The RTL was frozen at commit 36179d8, with the outline given under
Floorplan (die 519.426 x 131.760 um, 68,440 um², core 517.266 x 129.600 um).
The outline never grows after this. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

One change followed. Commit 32e172c adds the class bank balance to the
staging unit and the class of each released slot to the reader, because the
``held`` run missed the throughput target on the frozen RTL (run h1, review
item F3). Its netlist has 50,960 cells and 8,431 um² of cells, and it is
placed and routed in the frozen outline.

Release 1.1 adds the function mask (FMASK) without touching ``rtl/``, the
testbench or the model: their changes are patches in ``eco/``, and the
layout change is an ECO on release 1.0's routed database, designed in the
Mirfak-HIF function mask page and recorded as runs e1 to e6. The patched
RTL synthesizes to 50,982 cells. In the patched testbench the ``msix`` run
also runs the FMASK cases (``test_fmask``, with the protocol model's cases
M6 to M11 and the review's G3 and G4) and the ``table_sweep`` run the FMASK
sweeps (``test_fmask_sweep``), since the sign-off command takes at most
twelve runs.

Release 1.2 first adds a spare-cell population to release 1.1's routed
database (level ``hif_spares``, Mirfak-HIF spare cells page, runs sp1 to
sp3), then makes SENSOR_CTRL[1], the alarm output enable, from those spares
and new metal alone (runs al1 to al3). Its RTL, testbench and model changes
are patches in ``eco/`` applied after release 1.1's, and ``rtl/``, ``tb/``
and ``model/`` stay as released. The patched RTL synthesizes to 50,874
cells, which serve as the reference of the equivalence checks, while the
layout keeps the cells of ``hif_spares``. The new cases run inside the
``apb`` and ``reset`` runs, and an edge model checks ``sensor_alarm`` in all
twelve.

Release 1.3 changes no logic. It raises the threshold of 61,372 cells of
release 1.2's layout where every mode and corner keeps its margin (level
``hif_power``, Mirfak-HIF power page, runs pw1 to pw4), and the netlist is
proved equal to release 1.2's RTL.


Figures from later runs
-----------------------

Figures that rest on the SRAMs' abstract views are estimates. Timing is the
sign-off command's on the routed layout, over both modes.

==================================  ======================================  ====================
figure                              value                                   source
==================================  ======================================  ====================
cells, 4, 6 and 8 classes           49,342, 54,903 and 61,853               runs s3, s4, s2
``NUM_CLASSES`` for the hand-off    4                                       runs s2, s3, s4
cells of the frozen netlist         50,014 (commit 36179d8)                 run r3
cells with the balance rule         50,938 (commit 32e172c)                 run r5
outline                             519.4 x 131.8 um die, 46.1 % at the     run r5
                                    start, 50.8 % routed (estimate)
flops and chain length              16,643 scan flops in 20 chains of 832   run r5
                                    to 833
setup at SS                         +27.5 ps, TNS 0 (estimate)              run r5
hold at FF                          +6.5 ps (estimate)                      run r5
global route, detailed route        no edge over its tracks, 0 violations   run r5
static IR drop                      VDD 2.49 %, VSS 2.07 %, ``VDD_SNS``     run r5
                                    0.29 % (estimate)
sensor pins, drop and rise          12.64 mV (estimate)                     run r5
power, workload at TT               163.8 mW (estimate)                     run r5
sign-off verdict                    SIGNOFF PASS, also with ``--release``   runs r5, r6
release 1.1 (FMASK ECO)             86 cells added, 165 nets rerouted,      run e6
                                    none moved; 50,982 cells synthesized
release 1.1 setup and hold          +27.5 ps at SS, +6.4 ps at FF           run e6
                                    (estimate)
release 1.1 sign-off verdict        SIGNOFF PASS, 30 checks                 run e6
spare cells                         585 cells in 34 clusters (526 spares,   run sp2
                                    59 tie cells), 1.0 % of the cells
spare-cell level setup and hold     +27.5 ps at SS, +6.45 ps at FF          run sp2
                                    (estimate)
release 1.2 (metal-only change)     21 spares used, 0 cells added, 42       run al3
                                    nets rerouted on M2 to M5, V5 to M9
                                    unchanged
release 1.2 setup and hold          +27.5 ps at SS, +6.45 ps at FF          run al3
                                    (estimate)
release 1.3 (threshold recovery)    61,372 cells resized, none moved, no    run pw4
                                    net rerouted; SLVT 1.3 %
release 1.3 setup and hold          +22.1 ps at SS, +8.98 ps at FF          run pw4
                                    (estimate)
cell leakage at SS                  1,103 uW in release 1.2, 343 uW in      runs pa1, pa3
                                    release 1.3
power, workload at TT, release 1.3  162.3 mW (estimate)                     run pw4
sustained beats per cycle           1.0000 at four classes                  testbench,
                                                                            ``+test=workload``
release latency (cycles)            8                                       testbench,
                                                                            ``+test=latency``
==================================  ======================================  ====================
