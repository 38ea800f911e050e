Design review
=============

The plan was reviewed against the requirements before any design work, and
the micro-architecture that followed was reviewed again. Every finding was
shown with a failing case. Rows R1 to R10 come from the plan, rows C1 to C6
from the micro-architecture. Testbench runs are named by their ``+test``
value, and layout runs by their name in the run table. Cases P1 to P4 and M1
to M5 are the counterexamples of the protocol models (see the specification,
section Protocol models), each checked in the testbench run named with it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Stage A did not see the grant made by stage B in the same cycle. A class
       with credits for exactly one more TLP and two TLPs ready (a split write,
       or a completion then an interrupt) was granted twice, and its header
       counter went to -1.
     - serious, stale credits overrun the controller
     - Two stage A bits per class (covers the head TLP, covers it plus a
       maximal TLP), the second used for the class granted in the cycle
       before, and a debit register that stage A subtracts.
     - ``credits`` (each class starved to one TLP's header or data credits
       with counters never below zero in cases P3 and P4, completions on a
       small pool that must stay whole in case M5), pipeline model
   * - R2
     - Beats were placed in banks by slot parity. Odd-length writes of two
       classes, issued in another order than they arrived, put 7 of 12 reads
       in one bank, and the output fell to 0.5 to 0.86 beats per cycle.
     - serious, one beat per cycle missed
     - The reader reads in TLP order and has its bank first. The writer uses
       the other bank's free list, and a link table chains each write's
       slots.
     - ``workload`` (2 to 5 beat writes over every class, 4 KB crossings,
       unequal weights, some TLPs out of arrival order), ``order`` (credit
       pauses that reorder classes, input running while the buffer has room)
   * - R3
     - One class streaming 128-byte writes needed a push, an issue read and a
       retire read of its single-ported window memory every two cycles, which
       capped it at 0.67 beats per cycle.
     - serious, one beat per cycle missed for one class
     - Issued tags wait in a flop FIFO per class. Push and prefetch read share
       the port through a one-entry write buffer with bypass.
     - ``order`` (one class alone at one beat per cycle)
   * - R4
     - An interrupt waiting for earlier data held a copy of its MSI-X entry.
       Software masked or moved the vector, and the interrupt went to the old
       address or while masked.
     - serious, MSI-X forbids a masked message
     - APB writes update the held copy in the same cycle as the table, also
       while its read is in flight, until the grant. The mask is tested up to
       the grant.
     - ``msix`` (held vector rewritten, masked and unmasked, vector masked or
       moved after release and before the grant in case M1, vector rewritten
       while its entry is read in case M2), messages model
   * - R5
     - Unaligned 1 KB writes of two classes, cut into TLPs by round robin,
       read each shared slot twice. The output ran at 0.85 and the input at
       0.8 beats per cycle.
     - serious for unaligned traffic
     - TLPs are cut at 256-byte boundaries, the TLPs of one write are granted
       back to back while credits last, the merge register carries the shared
       slot, and weights count output beats.
     - ``order`` (unaligned 1 KB writes of two classes, output beats per
       cycle), ``workload``
   * - R6
     - A core reset alone cleared the credit counters while the controller
       held no TLP to return credits for, so the engine deadlocked. A reset in
       mid-TLP left the controller without an end of packet, and ``pkt_ready``
       took a beat at the reset edge.
     - serious, a reset of one domain undefined or deadlocked
     - The controller's transmit interface is reset with ``rst_n`` and
       returns its pool. The reset synchronizer's output forces ``pkt_ready``,
       ``tx_valid`` and ``fc_ready`` low.
     - ``reset`` (each reset alone in mid-traffic and mid-TLP, an access in
       the first cycle after)
   * - R7
     - A gap in ``pkt_seq`` (a completion with sequence 40,000 after data with
       100) made the waiting data look later, and the completion left first.
     - serious, a completion passes earlier data
     - Ordering uses internal arrival tags. ``pkt_seq`` only feeds the check
       and STATUS.
     - ``order`` (sequence gap and step back)
   * - R8
     - Slots were reclaimed in arrival order. A class without credits held the
       oldest slots, and after 512 more beats the input stopped for every
       class.
     - serious, out-of-order issue lasted 512 beats
     - Per-bank free lists. A slot is freed when the reader has taken its last
       byte.
     - ``credits`` (one class without credits for 5,000 cycles while the
       others stream)
   * - R9
     - The cluster's macros needed 184 to 244 um against 180 um planned, and
       the rotator's wrap wires crossed the strip in every stage (1,008 wires
       up to 520 um).
     - serious, pin and lane positions follow from it
     - The x plan comes from the macro list (lanes 0 to 137.7 and 380.0 to
       517.7 um on the fixed outline, cluster between, sensor column in the
       middle third). Each 32-byte half
       is rotated locally, and one cross stage of 512 wires spans the strip.
     - run p3 (macro and sensor positions, cross stage timed with every path
       at +42.2 ps or better with ideal clocks, an estimate), and run r3,
       routed on the frozen outline with no edge over its tracks, 0 router
       violations and setup met at +25.8 ps (an estimate).
   * - R10
     - The sensor's 2 % was judged on ``VDD_SNS`` alone, while sign-off lets
       VSS rise 21 mV, more than the sensor's whole 14 mV.
     - serious, the sensor can fail while its check passes
     - A project script holds the ``VDD_SNS`` drop plus the VSS rise at the
       sensor's pins to 14 mV. The sensor's supply bumps take the two VDD
       sites of the bump column that it is centred on.
     - runs r1 to r3 with the bump sources and the sensor supply script
       (run r3: 2.02 mV drop plus 10.54 mV rise, 12.56 mV, an estimate)
   * - C1
     - Arrival tags wrapped while a class without credits held an old write.
       After enough writes of other classes the old write looked later than a
       new completion, which left first.
     - serious, a completion passes earlier data
     - 16-bit tags, and the input stalls before a new tag lies 32,752
       (2^15 - 16) ahead of the oldest unretired data write, and 4 tags
       earlier still because the flag is registered.
     - ``order`` (one class held while the others stream, stall after 32,744
       to 32,751 writes, case P2), pipeline model
   * - C2
     - A masked interrupt at the head of the completion queue waited for its
       unmask and blocked every completion behind it.
     - serious, completions held indefinitely
     - The masked interrupt sets its pending bit and leaves the queue. A
       vector with its pending bit set and its mask clear sends one
       interrupt with TC 0 (see F1).
     - ``msix`` (held interrupt masked with a completion behind it, case
       M3), messages model
   * - C3
     - A write whose next TLP was not yet staged could be granted, and the
       reader either waited for the input or read a stale slot.
     - serious, hang or corrupt payload
     - A write is eligible only when all its beats are staged.
     - ``full`` (a beat 400 cycles late, gaps inside long writes, case M4),
       ``random``, messages model
   * - C4
     - The window and completion memories had no full condition, so a class
       without credits or a long run of completions overwrote entries.
     - serious, overflow
     - The input stalls when a class window or the completion queue is
       nearly full. The registered flags keep a margin of 8 entries.
     - ``full`` (completion queue, class window and buffer full, case P1),
       pipeline model
   * - C5
     - Credits returned in the cycles right after a reset, before the counters
       left reset, were lost for good.
     - serious, a class starves after reset
     - ``fc_ready``, low while the core is in reset.
     - ``reset`` (a return offered in the first cycle after the reset)
   * - C6
     - A pipeline register in the reader's next-slot loop would let it follow
       a write's chain only every other cycle and halve the read rate.
     - none while the loop closes in one cycle
     - No register in the loop. The link table has a one-cycle lookup and is
       placed with the reader's slot register.
     - ``workload`` (beats per cycle), run p3 (loop timed with every path at
       +42.2 ps or better with ideal clocks, an estimate)

A third review covered the architecture changes made after the first two,
and its findings are rows F1 to F9.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - Software clears the mask of a vector in the core cycle in which a
       masked interrupt of that vector is dropped to its pending bit. The
       unmask looked at the pending bit before the drop set it, so the bit
       stayed set under a clear mask and no interrupt was ever sent. A
       second unmask while class 0 had no credits found the TC 0 slot busy,
       and its APB write waited for those credits.
     - high, an interrupt is lost or a table write hangs
     - Pending bits are sent by level. The TC 0 slot takes the lowest vector
       with its pending bit set and its mask clear whenever it is free, the
       bit clears at the grant, and a withdrawal leaves it set. Table writes
       never wait for the slot.
     - ``msix`` (an unmask swept across the cycle of the drop, two vectors
       unmasked while class 0 has no credits)
   * - F2
     - An interrupt is granted, and ``tx_ready`` holds it in the builder
       while software masks its vector. The interface allowed at most one
       interrupt TLP of the vector after the APB write had completed, but
       every interrupt of the vector granted before the write took effect
       can still leave, and with ``tx_ready`` low there can be more than
       one.
     - medium, the port rule fails a correct design
     - The rule is stated at the grant. Once a mask write has taken effect
       in the core, no interrupt for that vector is granted, and at the
       ports an interrupt TLP that starts after the write has completed
       must have been due before it.
     - ``msix`` (vector masked after release and before the grant)
   * - F3
     - A class without credits gets writes in the cycles in which the
       reader reads other classes' beats from one bank. Each of its beats
       goes to the other bank, which fills while the first has room. Every
       later beat must use the bank that the reader needs, so input and
       output fall to about 0.5 beat per cycle. Run h1 showed it for
       2- and 3-beat writes (five of ten trials failed, first refusing at
       331 to 387 held beats).
     - high, misses the throughput target for writes of 128 bytes or more
     - The writer keeps a per-class count of beats in each bank. With the
       writer's bank low and the class 16 beats heavier there, the beat
       goes to the reader's bank and the read waits one cycle.
     - ``held`` (run h2: every trial at 128 bytes or more takes one beat
       per cycle with room; one-beat writes are a listed limit)
   * - F4
     - ``rst_n`` is asserted shortly before a ``clk`` edge. ``pkt_ready``
       falls combinationally inside the packet core's setup window, and the
       packet core counts a beat as taken that the engine, already in reset,
       never took.
     - medium, a write is split across a reset
     - Integration rule: the packet core and the controller's interfaces are
       reset with ``rst_n``, or treat a transfer at an edge within the
       reset's assertion as part of the write that the reset loses.
     - ``reset`` (core reset alone in mid-traffic and mid-TLP)
   * - F5
     - With seq_error set, software pulses ``presetn`` alone. The interface
       said that STATUS[1:0] clear with either reset, but the bits live in
       the core, and the next read returns 1.
     - low, the documents disagree with the design
     - Documented as built: STATUS[1:0] survive an APB reset alone and read
       their core value again after it.
     - ``apb`` (STATUS read at once after an APB reset alone)
   * - F6
     - A table access waits in the core for the MSI-X initialisation after a
       core reset, and an APB reset cuts it. The core had taken the access's
       bundle when it first saw the request and kept the access after the
       request had fallen, so the abandoned access still ran once the
       initialisation ended, ahead of the access that software started next.
     - medium, an abandoned table write lands late
     - The core samples the bundle when the access executes, and cancels
       without an acknowledge a request whose synchronized level falls while
       it waits for the initialisation or the table port.
     - ``reset`` (a table write waiting for the initialisation cut by an APB
       reset at several points, with an access to another vector at once
       after it)
   * - F7
     - The two VDD sites of the middle bump column feed ``VDD_SNS``, and the
       core's M8 VDD straps stop at the sensor. Core cells beside the sensor
       column draw VDD along M8 from the columns at 180 and 340 um, and on
       the specification's sheet-resistance model the core VDD drop there
       comes to about 26 mV against 21 mV.
     - medium, the core rail can miss its IR limit at the sensor
     - Run r1 confirmed it (6.0 %). VDD now has two M8 straps for each VSS
       strap, and the M5 straps are denser and wider.
     - runs r1 and r3 (VDD 6.03 % and 2.47 %, estimates)
   * - F8
     - The cluster tally counted the two completion memories side by side
       and gave the MSI-X table a channel of its own, 244 um in all against
       the 242.3 um between the lane spans. The three bands added up to
       130 um on a core 129.3 um high.
     - low, the floorplan text disagrees with the placed design
     - The floorplan section follows the placed macros. The completion
       memories are stacked in one column and share one channel with the
       MSI-X table, so the cluster needs 198.9 um with the sensor's
       keep-out. The bands are 22.7, 84 and 22.7 um, and the stacked
       completion column reaches 5.6 um into the north and south bands.
     - runs p3 and p4 (macro positions)
   * - F9
     - The interface bounded the writes taken "while a data write has not
       retired", which reads as any unretired write rather than the oldest,
       and said only that the input stops with "a few more" held than the
       room limits, which a testbench cannot check.
     - low, the interface cannot be verified as written
     - The tag distance is counted behind the oldest unretired data write,
       and the input stalls with at most 4 more held than each room limit
       (508 or 252 writes in a class window, 124 completions).
     - ``order`` (stall after 32,744 to 32,751 writes), ``full`` (stalls at
       508 held writes and 124 held completions)

The function mask of release 1.1 (FMASK) had a review of its own before the
patch was applied to the routed design. The reviewer had the interface text,
the design page (Mirfak-HIF function mask) and the patched RTL, and swept an
FMASK write from three core cycles before to three after an interrupt's
release in a unit testbench of the completion unit, with an arbiter stub
timed like the real one. Its findings are rows G1 to G6. Cycle *R* is the
reply cycle of the FMASK write, in which ``function_mask`` takes its value.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - With no request lowered ahead of an FMASK write that sets it, an
       interrupt requesting with credits in *R* + 1 was picked by the
       arbiter and withdrawn by the completion unit in the same cycle. The
       TLP left with vector 9's address and the next completion's payload,
       and after FMASK cleared the vector was sent a second time from its
       pending bit. The deferred slot did the same when class 0 credits
       came in *R* + 1.
     - serious, one interrupt sent twice and a TLP with another entry's
       data
     - The reply cycle of a write that sets FMASK lowers the request of the
       deferred slot and of an interrupt at the head, as a vector's mask
       write does. A completion's request is never lowered. The text is
       back to grants from *T* + 1 on.
     - ``table_sweep`` (its FMASK sweep: the set write moved across a head
       and a slot release and across credits arriving, with a completion
       behind), model case M7
   * - G2
     - An FMASK clear was no search event. In *R* + 1 the search result
       still showed no vector, the head was released with its own TC 3, and
       the pending, unmasked vector 5 followed with TC 0. A completion just
       behind a head dropped in *R* overtook the pending vector in *R* + 2.
     - serious, the pending vector must go ahead of the next release
     - An FMASK write is a search event, so the head waits the two cycles in
       which the search catches up.
     - ``table_sweep`` (its FMASK sweep, the review's cases A and B: the
       clear write moved across a head release with a vector pending), model
       case M9
   * - G3
     - Release 1.0's RTL lets PBA accesses, and so FMASK, run during the
       MSI-X initialisation after a core reset, while the interface said
       that PBA accesses wait for it. A PBA read within the 256 cycles
       completed at once and read 0.
     - medium, the interface disagreed with the design
     - The interface now says that table accesses wait and that PBA and
       FMASK accesses do not. Release 1.0's RTL stays as released.
     - ``msix`` (its FMASK case G3: FMASK and PBA accesses at once after a
       core reset)
   * - G4
     - The text gave no outcome for an FMASK access at the edges of a core
       reset. An access in the first ``pclk`` cycles after ``rst_n`` rose
       ended with PSLVERR while the core ran, and one that the core
       acknowledged just before its reset could end without it.
     - medium, an outcome the testbench could not judge
     - The row "FMASK access, core in reset" gives both outcomes, judged by
       STATUS[8] as for table accesses. FMASK is 0 after the reset in
       either case.
     - ``msix`` (its FMASK case G4: FMASK written and read at each ``pclk``
       offset after ``rst_n`` rises)
   * - G5
     - The design page said the mask withdraws a request only from the cycle
       after *R* + 1 and that the search result is current at once.
     - low, wrong text
     - The page now describes the lowering and the search event.
     - review of the page
   * - G6
     - The release 1.0 ``apb`` run expects 0x00C unmapped, and fails on
       release 1.1 (4 wait states).
     - low, a test of the old register map
     - The testbench patch makes 0x00C the FMASK register in that run.
     - ``apb``

The sensor alarm output enable of release 1.2 (SENSOR_CTRL[1]) had a review
of its own before the testbench and the interface were changed. The reviewer
had the fixed behaviour, the proposed interface text, the release 1.1 register
unit and the release 1.1 testbench, and worked each case edge by edge in a
unit testbench of the register unit, against the 1.2 unit and eight wrong
variants of it. Its findings are rows H1 to H11. Edges are rising ``pclk``
edges, and *A* is the access edge of a register write.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - Software written for release 1.1 writes SENSOR_CTRL 0, then 1 at *A*
       to restart sampling. The write of 1 clears alarm_enable, so events
       set ALARM from *A* + 2 while ``sensor_alarm`` stays low at every
       later edge. Release 1.1 raised it at *A* + 2, and its sensor test
       failed on the release 1.2 RTL for this reason.
     - high, an old driver turns the alarm output off unnoticed
     - The gates stay, because the layout change is made from spare gates
       to the fixed behaviour. The interface gives the software rule: write
       3, or change SENSOR_CTRL by read-modify-write.
     - ``apb`` (the sensor test writes 3 to sample with the output on, and
       keeps the release 1.1 sequence of 0 then 1, which must give ALARM
       0x3 with the port low at every edge until a write of 3 raises it at
       its *A*)
   * - H2
     - alarm_enable 0, ALARM 0x1, port low, and ``presetn`` falls just
       before an edge. With the port's enable taken after the reset term,
       the reset reached the port flop's D along two paths of opposite
       sense, and a timed model with assumed delays gave a one-cycle pulse
       while the output was off.
     - medium, an alarm pulse at the reset's assertion
     - The port takes the written enable, before the reset term, so its D
       has one reset path. Both forms are equal while the reset is low. The
       interface says that the reset never raises the port.
     - The layout script's gates (the port's AND takes the write mux's
       output, read in the script), the equivalence check of the ECO
       netlist to the patched RTL, and ``reset`` (APB reset falling at six
       points across a SENSOR_CTRL write, port low from the second edge
       after the fall). Simulation without delays cannot show the pulse
       itself.
   * - H3
     - After ``presetn``, SENSOR_CTRL reads 3 where release 1.1 read 1. The
       testbench compared it with mask 0x1 and kept only bit 0, so a unit
       that never read bit 1 back passed.
     - medium, a test gap and wrong text
     - The interface says the block behaves as release 1.1 while
       alarm_enable is set, except that SENSOR_CTRL reads 3. The testbench
       default is 3, and its copy and reads cover bits 1:0 at full width.
     - ``apb`` and ``reset`` (every default check and random read at full
       width, 0xFFFF_FFFE reads 2, 0xFFFF_FFFF reads 3, 0xFFFF_FFFC reads
       0), and every run (each ALARM and SENSOR_CTRL read compared with the
       edge model)
   * - H4
     - alarm_enable 0, code low, ALARM 0x3. A clear of 0x1 at *A1* and a
       SENSOR_CTRL write of 3 at *A1* + 2 leave the port high with no new
       event. The row for a clear followed by a SENSOR_CTRL write said the
       port rises only after an event.
     - low, wrong text
     - The row also names a bit that the clear did not write.
     - ``apb`` (clear and write back to back in both orders, with the code
       low, held high and rising at *A1* + 1, and with a partial clear)
   * - H5
     - A SENSOR_CTRL write of 3 with ALARM 0x1, and ``presetn`` falling just
       before *A* and taken one edge late. The write takes effect at *A*,
       and the port is high after *A* and low after *A* + 1. The row for an
       APB reset during a SENSOR_CTRL write said the reset holds from the
       first edge after the fall.
     - low, wrong text
     - The row gives the one-edge allowance of the section Resets and says
       that the write can take effect before the reset holds.
     - ``reset`` (``presetn`` falling 3.0, 10.3, 13.0, 19.0, 19.9 and
       20.6 ns into a write of 0 or 3, registers and port judged from the
       second edge after the fall)
   * - H6
     - ALARM 0x1, port high, SENSOR_CTRL written 1 at *A*. A unit whose port
       takes the old alarm_enable (low only after *A* + 1), or follows
       ``apb_pwdata`` during the access, passed, because the testbench
       looked at the port about 10 cycles after each stimulus.
     - medium, a test gap
     - An edge model in the testbench steps ALARM, SENSOR_CTRL and the port
       from the APB bus and the sensor codes, and compares the port 1 ns
       after every edge and 1.5 ns before the next one.
     - every run (the edge model), ``apb`` (enable written 0 or 1 one edge
       before an event, at it and one edge after it)
   * - H7
     - SENSOR_CTRL 0x1 with the code high. No test had sampling on with the
       output off, so a unit that blocked events or cleared ALARM while the
       output was off passed.
     - medium, a test gap
     - None needed in the design.
     - ``apb`` (all 16 start and written values of SENSOR_CTRL[1:0] with
       the code high, the port checked at *A* - 1 to *A* + 3 and ALARM,
       SENSOR_CTRL and SENSOR read after each)
   * - H8
     - SENSOR_CTRL 0x1, ALARM 0x1, code high, ``rst_n`` low for 40 ns. A
       unit that also set alarm_enable at the core reset raised the port,
       and no test kept alarm_enable 0 across a core reset.
     - medium, a test gap
     - None needed in the design.
     - ``reset`` (core reset with the output off, SENSOR_CTRL read during
       it and in the first ``pclk`` cycle after it, and a write of 3 during
       a core reset and in the first cycle after one, each raising the port
       at its *A*)
   * - H9
     - A patch without the reset term on alarm_enable leaves it unknown
       from power-up, while the port reads 0 as long as ALARM is clear. The
       four-state reset check holds the sensor code at 0, so it cannot see
       this.
     - medium, a test gap
     - None needed in the design. The four-state reset check still holds
       the code at 0.
     - ``apb`` in the four-state simulator and ``reset`` from a random
       start (temperature code above its threshold from before ``presetn``
       rises, the port high from edge 4 with no SENSOR_CTRL access)
   * - H10
     - A port made as the AND of the ALARM flop and the alarm_enable flop
       behaves the same at every edge, so simulation passes it, and the
       equivalence check only compares with the patched RTL.
     - medium, the registered-port rule untested
     - alarm_enable is a plain ``pclk`` flop outside the bank clock gate,
       matching the spare flop, and the port stays one flop.
     - ``make check-port-register`` on the ECO netlist, part of ``make
       signoff``: the port's driver, through buffers and inverters only, is
       exactly one flop clocked from ``pclk`` (seen failing on a copy with a
       gate after the flop).
   * - H11
     - The spare flops have SI and SE tied low, so alarm_enable would sit
       outside the 20 chains, load function data during shift, and leave
       the port's new input uncontrollable by ATPG.
     - low, full scan is required
     - The enable flop is stitched into the register unit's chain in metal
       after ``u_regs.clear_hide[1]`` on its own clock leaf (SI from that
       flop, SE from a copy of ``scan_en``), one flop more, well within the
       10 % balance. The interface says that the port can toggle during
       shift and that function starts again with the resets.
     - The scan shift simulation through every chain of the ECO netlist,
       and ``apb`` and ``reset`` (SENSOR_CTRL 3 and the port after
       ``presetn``)

The plan of the 1.2 GHz grade (Mirfak-HIF 1.2 GHz grade) had a review of its
own before the grade's layout was settled. The reviewer had the
specification, the interface and the plan, and recomputed the budgets at
833 ps. Its findings are rows V1 to V8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The plan put the ``table_sweep`` failure at 833 ps on the sweep's
       range, but its own figures put the third word's landing inside the
       sweep. With the clock ratio moving from 10 to 12, a crossing fault
       that depends on the ratio would show in exactly this run.
     - serious, a design fault could be parked
     - Traced cycle by cycle. The bench, as locked for release 1.3, had
       two limits at this period: its MSI-X sweep (offsets -10 to 190)
       ended before the last word, and its FMASK sweep checked a release
       with the polarity inverted (it demanded a release from the queue
       where the interface requires the pending bit), a case that never
       arose at 1.0 ns. The design sent the interrupt from its pending bit,
       as required. No design change. The bench was fixed at both causes
       and at the power-up window of the reset run, and the benches of
       releases 1.0 to 1.2 were run at 0.80 to 1.0 ns, which found two
       more bench faults where a reset edge meets a clock edge.
     - Run bp1 (``make bench-all-periods``): every run of releases 1.0,
       1.1 and 1.2 passes at seven periods from 0.80 to 1.0 ns, and run bw1
       at 0.01 ns steps with five reset seeds. Planted faults (run bf1)
       fail the changed checks at 0.833 and 1.0 ns.
   * - V2
     - Listing the two runs also parks coverage, mutants and the gate-level
       runs of both tests, so the grade's new netlists would be handed off
       without a gate-level reset run.
     - serious, a test gap
     - The two runs now pass at 833 ps, so nothing is parked. The sign-off
       command's bench, coverage, mutants and gate-level check run on the
       grade at its own period, and the gate-level stand-in at 1.0 ns is
       retired.
     - Run fr2, the grade's whole sign-off: bench, coverage, mutants and
       gatesim (24 of 24 items) at 833 ps, and its release run frel2
   * - V3
     - The plan scaled only the core drop. The sensor-pin sum (``VDD_SNS``
       drop plus VSS rise) scales to 14.7 mV against 14 mV.
     - serious, the sensor supply target fails
     - The grid's M8 straps are widened for both nets, and the pitch and
       offset keep three ``VDD_SNS`` bars and three VSS straps across the
       sensor. Run fa1 on the old grid read 14.34 mV, which confirmed the
       finding.
     - ``make check-sensor-supply`` on run fr1's IR run: 11.37 mV
       (2.27 mV drop, 9.11 mV rise), VDD drop 2.53 %
   * - V4
     - Ordering the leaves four at a time leaves a hop between groups that
       can run early to late by more than the 12 ps it removes inside a
       group.
     - minor
     - The saving is counted on the hold report, not assumed, and the
       repair on global routes takes the remaining hops.
     - ``make hold-report`` on run fr1: 2,717 cells on scan hops against
       release 1.2's 3,562, 8,427 in all against 11,093
   * - V5
     - The freeze rested on run fa1, which had neither the grade's hold
       repair, its spares nor its grid, and whose +14.7 ps is below the
       releases' 20 ps margin.
     - minor
     - The RTL stays frozen only if the run with every change of the grade
       meets 833 ps. The loops' slacks are read again from its sign-off.
     - Run fr1's sign-off at SS in function mode: the loops' groups at
       +23.5 to +35.3 ps, the worst path (``tx_ready``) at +19.7 ps
   * - V6
     - Each ``clk`` synchronizer loses 167 ps of settling time, which
       lowers its MTBF by a factor of e\ :sup:`167/τ`.
     - minor
     - The kit's Liberty gives no resolution time constant, so it is
       measured on the first-stage cells with the kit's transistor models
       (plan, section Synchronizers). The threshold recovery leaves the
       synchronizer stages at the flavour that the layout gave them, and
       they stay next to each other.
     - ``make synchronizer-mtbf`` on run fr1 (run mt1): at SS the core
       reset synchronizer reaches 8.3e5 years at one release every 80 ns,
       the handshakes at least 7.3e9 years
   * - V7
     - The hold table's classes did not add up to the 11,093 cells.
     - minor
     - The table now comes from the report, which counts a cell in every
       class it serves (678 serve more than one).
     - ``make hold-report`` on release 1.2
   * - V8
     - The plan gave the synthesized area with the macros (30,140 um²),
       which read as a 78 % start utilization.
     - minor
     - The plan gives the standard-cell area (8,498 um²) and the start
       utilization of 46 %.
     - ``make check-floorplan`` on run fr1 (46.2 % at the start, 0 misses)

The plan of the eight-class derivative (Mirfak-HIF eight-class derivative)
had a review of its own before its layout was settled. The reviewer had the
requirements, the specification and the plan, and worked through the
credit loop with eight classes (one class and two classes at the credit
edge), a class window at 248 and at 252 held, eight classes streaming one-
and two-beat writes, a held class among seven streaming ones, a release
behind the oldest writes of eight classes, the outline's rows and pins
against the macros, and IR drop at the derivative's estimated 171 mW. Only
the row below failed. The other cases held with the plan's figures: the
release takes 8 cycles, the outline recomputes to 71,497.6 um² of core, and
the VSS rise at the east end comes to about 2.7 to 2.8 % of the 3 % limit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - The plan's last fix for a credit loop that misses placed timing was
       an RTL stage. With it, a grant in cycle t reaches stage B first in
       cycle t+2, so the check, arbitration and debit loop takes three
       cycles against the specification's two.
     - minor
     - The plan takes the stage off the list for the credit loop. A miss
       there is closed inside the two cycles or stands as a missed target.
     - No stage was needed: the derivative's sign-off (run h8f1) meets
       setup at SS with the RTL as frozen, and the ``credits`` run checks
       the loop at eight classes
