Testbench at any core period
============================

Release 2.0 runs the core clock at 833 ps against 10.004 ns on ``pclk``,
so the clock ratio moves from 10 to 12. Two runs of the testbench failed at
833 ps on release 1.2's unchanged RTL (run frel), and with them the grade's
bench, gate-level, coverage and mutant checks. We traced each failure to
the bench, fixed it at its cause, went through the whole bench for other
counts that stand for time on ``pclk``, and ran the three released benches
across 0.80 to 1.0 ns. The RTL is unchanged. Runs bp1, bw1 and bf1 are
``make bench-all-periods`` and its parts on the bench of commit 9cbb459.

Cause
-----

- **MSI-X table sweep.** The release was swept from -10 to 190 core cycles
  around the three table writes. The writes take a fixed 200.1 ns on
  ``pclk`` (two of 70.0 ns and one of 60.0 ns), so the offsets that showed
  the new entry fell from 28 at 1.0 ns to 11 at 0.90 ns and none at
  0.833 ns, where the sweep ended before the third word landed. Even at
  1.0 ns it ended before the third write completed, so the per-word check
  never judged word 2.
- **FMASK clear-path check.** With FMASK being cleared and the interrupt
  released from the queue, a release that settled before the write must
  drop the interrupt to its pending bit. The check read
  ``direct == 1 || due + settle > write_start``, the inverse of its message
  and of the interface. At 1.0 ns the gap from due to the write never
  exceeded the 12-cycle settle, so the check never ran. At 0.85 ns it ran
  and failed the design for doing what the interface asks.
- **Power-up.** ``power_up`` raised both resets for 0.3 ns before asserting
  them. A ``clk`` edge inside that window (at 0.800, 0.833 and 0.900 ns on
  release 1.2, at 0.833 and 0.95 ns on release 1.0) let the packet driver
  take the write queued before power-up, and the core
  reset handler then dropped it, so no write waited at the first
  ``pkt_ready``. The design was not involved.

The period sweep then found two more faults of the bench, both where a
reset edge meets a clock edge in the same time step:

- **Cut table write.** When ``presetn`` falls on the very ``pclk`` edge at
  which the APB master looks at it, the master could abort and go idle
  before the ``presetn`` handler ran, and the cut write was not recorded.
  A write that had landed then read back as a mismatch (release 1.2, reset
  run, seed 9 at 0.85 ns, once the reset sweep spanned the whole access).
- **Reset on a clk edge.** In the reset sweep over a table access, a reset
  that leads the access fell 0.3 core periods after the call, which follows
  a ``pclk`` edge. At 0.81 ns it met a ``clk`` edge and the port rule
  sampled ``pkt_ready`` before the reset reached it (release 1.2, seed 1).

Changes
-------

Each change is a commit of its own on ``tb/hif_tb.sv`` and the two bench
patches, which are regenerated on the new base and apply with no fuzz.
Lines are added/removed in ``tb/hif_tb.sv``, the function-mask patch and
the alarm-enable patch; in the patches most are moved line numbers.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - commit
     - change
     - lines
   * - 1b7e8db
     - Both resets fall at power-up with no release first; an event runs the core reset handler, since ``rst_n`` is already low from the class count read
     - 8/5, 13/13, 14/14
   * - e5c2360
     - The table sweep's first trial times the three writes, and the sweep ends 10 core cycles after the third completes (211 at 1.0 ns, 251 at 0.833, 261 at 0.80); ``PCLK_PERIOD_NS`` named once; the sweeps count each conditional check's condition; watchdogs stretch by the inverse of the period
     - 41/6, 25/25, 14/14
   * - 9e33761
     - FMASK check reads ``from_pending == 1``; the sweep runs from RELEASE_LATENCY_LIMIT + 15 cycles before the write (-27) to six ``pclk`` cycles after its start (60 at 1.0 ns, 75 at 0.80), and fails if no release settled before the write
     - 0/0, 37/17, 9/9
   * - 6ed07b3
     - The APB master's abort marks a cut table write too
     - 3/0, 5/5, 12/12
   * - 41ea3bf
     - Waits before STATUS and case-file reads, the end of the reset sweep over a table access and the cut points of the two FMASK reset sweeps span the same ``pclk`` or ns time at any period (``pclk_span``); all unchanged at 1.0 ns
     - 12/7, 9/8, 12/12
   * - 9cbb459
     - A reset leading a table access falls 0.3 periods after a ``clk`` edge; at power-up ``presetn`` falls 0.3 ns after the call, where it fell before
     - 6/1, 5/5, 11/11

At 1.0 ns the workload run is unchanged: release 1.0's bench figures in
sign-off (``bench_cycles`` 10,559, window 2,518 to 10,518 ns, held class
0.6144) equal those of runs/signoff.csv.

Audit
-----

Every absolute delay and every count of core cycles in the bench and both
patches was read against the ``pclk`` period, with ``T`` the core period and
``Tp`` = 10.004 ns. An access that goes through the core takes 6 ``Tp``
(60.0 ns), and back-to-back accesses 7 ``Tp``.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - item
     - stands for
     - verdict
   * - ``#0.3`` in ``power_up`` with the resets high
     - an edge for the reset handlers
     - changed (1b7e8db, 9cbb459)
   * - ``SWEEP_LAST = 190``
     - past the third write
     - changed to the timed writes (e5c2360)
   * - ``FMASK_SWEEP_FIRST = -15``
     - a release 12 T before the write
     - changed to -27 (9e33761); core cycles
   * - ``FMASK_SWEEP_LAST = 60``
     - past the FMASK write's effect
     - changed to 6 ``Tp`` (9e33761)
   * - watchdogs in us
     - simulated time of a run
     - changed, stretch below 1.0 ns (e5c2360)
   * - ``wait_cycles(100)`` before STATUS and case reads
     - STATUS within 8 ``Tp``
     - changed to 10 ``Tp`` (41ea3bf); was 80.0 ns at 0.80 ns
   * - ``(access_cycles + 3) * 10``
     - ``pclk`` cycles at T = 1.0 ns
     - changed to ``pclk_span`` (41ea3bf)
   * - FMASK core-reset cut points, 0 to 60 cycles
     - the 60 ns access
     - changed to 64 ns (41ea3bf)
   * - FMASK APB-reset cut points, 2 + 7k cycles
     - points across the access
     - changed to ns (41ea3bf)
   * - reset leading a table access, 0.3 T after a call
     - an edge clear of ``clk``
     - changed (9cbb459)
   * - ``#3.7``, ``#5.002`` of ``pclk``
     - the APB clock
     - kept; named ``PCLK_PERIOD_NS``
   * - ``#2.5`` in ``apb_reset`` and the alarm write
     - ``presetn`` between ``pclk`` edges
     - kept, ``pclk`` only
   * - 0.2 ns windows at ``presetn`` edges
     - edges too close to judge
     - kept, ``pclk`` only
   * - alarm port samples ``#1.0``, ``#7.5``; fall points 3.0 to 20.6 ns; ``#30.0``, ``#0.1``
     - points of a ``pclk`` cycle
     - kept, ``pclk`` only
   * - ``RESET_MIN_NS`` (40 ns)
     - the specification's reset length
     - kept
   * - ``#(0.3 * period_ns)``, ``0.1 * period_ns * k``
     - reset edges inside a clk cycle
     - kept, scale with T
   * - ``settle = RELEASE_LATENCY_LIMIT * period_ns``
     - the 12-cycle release latency
     - kept, scales with T
   * - ``RESET_CROSSING_CYCLES = 60``
     - 2 T + 4 ``Tp`` until APB sees the core out of reset
     - kept: 48 ns at 0.80 ns against 41.6 ns; in ns it would shorten the G3 budgets
   * - G3 budgets, ``core_out_cycles < 256``
     - APB time against the table initialisation
     - kept: 21 cycles of margin at 0.80 ns
   * - G4 release 1 to 9 ns after a ``pclk`` edge
     - the core leaving reset between edges
     - kept; at 0.80 ns the core can leave before the edge, and no check needs it
   * - ``APB_TIMEOUT = 100``, ``TABLE_ACCESS_WAITS = 64``
     - ``pclk`` wait states
     - kept, ``pclk`` only (85 needed at 0.80)
   * - ``wait_cycles(500)`` after WEIGHT writes
     - 16 ``Tp``
     - kept, 400 ns at 0.80 ns
   * - ``wait_cycles(300)`` before a STATUS read
     - 8 ``Tp``
     - kept, 240 ns at 0.80 ns
   * - ``wait_cycles(20)`` before a read in core reset
     - STATUS within 4 ``Tp``
     - kept, PSLVERR follows in any case
   * - vector rewrite -20 to 70, unmask race -15 to 45
     - the write's landing (20 ns + 4 T)
     - kept, cover it at 0.80 ns
   * - reset sweep start at -60
     - a reset before the access
     - kept, 48 ns at 0.80 ns
   * - ``DROP_MARGIN``, ``FC_READY_CYCLES``, drains, ``wait_ready`` limits, ``TABLE_INIT_CYCLES``
     - core behaviour
     - kept, core cycles

Conditional checks
------------------

Each check of the two sweeps whose assertion is guarded by a condition now
counts how often the condition arose, and the run prints the count or
"not run". Counts are from run bp1 on release 1.2's bench; release 1.0's
table sweep gives the same counts.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - check (sweep, mode: what is checked once its condition arises)
     - 0.833
     - 1.0
   * - table, released from the queue: word 0 new once written before due
     - 191
     - 163
   * - table, released from the queue: word 1
     - 107
     - 93
   * - table, released from the queue: word 2
     - 23
     - 23
   * - table, sent from its pending bit: word 0
     - 181
     - 153
   * - table, sent from its pending bit: word 1
     - 97
     - 83
   * - table, sent from its pending bit: word 2
     - 13
     - 13
   * - table, sent from its pending bit after a completion: words 0 to 2
     - not run
     - not run
   * - FMASK set, from the queue: PBA bit clear once sent
     - 42
     - 38
   * - FMASK set, from the queue: PBA bit set unless sent
     - 58
     - 50
   * - FMASK set, from the queue: not sent after the write when due after it      n
     - ot run  n
     - ot run
   * - FMASK set, from the queue: sent when due before the write
     - 14
     - 12
   * - FMASK set, pending bit: PBA bit clear once sent
     - 52
     - 48
   * - FMASK set, pending bit: PBA bit set unless sent
     - 48
     - 40
   * - FMASK set, pending bit: not sent after the write when due after it         n
     - ot run  n
     - ot run
   * - FMASK set, pending bit: sent when due before the write
     - not run
     - not run
   * - FMASK cleared, from the queue: not from the pending bit when due after
     - 12
     - 12
   * - FMASK cleared, from the queue: from the pending bit when due before
     - 13
     - 11
   * - FMASK cleared, completion behind two vectors: behind both when due after
     - 12
     - 12
   * - FMASK cleared, completion behind two vectors: not held back when due before
     - 8
     - 8

Six of the counted checks, in three groups, never run at any period, and
we list them as weaknesses of the bench:

- The word checks (three words) in the mode with a completion ahead take
  ``due`` at the unmask, before the three writes start, so no write
  completes before it. That mode checks only that the new words are the
  first writes in order.
- The set-path check of an interrupt that starts on ``tx_`` after the FMASK
  write completes (both set modes) needs a held ``tx_ready``, and the sweep
  keeps it high.
- The set-path check of a release that settled before the write applies to
  releases from the queue only, so it is empty in the pending-bit mode by
  its own terms.

Period table
------------

Run bp1 is the whole bench, twelve runs with the reset run at three seeds
(7, 8 and 9, each as the bench seed and as the random start state), on
releases 1.0, 1.1 and 1.2's RTL. All 98 runs of each release pass.

===================  ====  ====  =====  ====  ====  ====  ===
run                  0.80  0.82  0.833  0.85  0.90  0.95  1.0
===================  ====  ====  =====  ====  ====  ====  ===
workload             pass  pass  pass   pass  pass  pass  pass
latency              pass  pass  pass   pass  pass  pass  pass
random, 3 seeds      pass  pass  pass   pass  pass  pass  pass
credits              pass  pass  pass   pass  pass  pass  pass
order                pass  pass  pass   pass  pass  pass  pass
held                 pass  pass  pass   pass  pass  pass  pass
msix                 pass  pass  pass   pass  pass  pass  pass
table_sweep          pass  pass  pass   pass  pass  pass  pass
full                 pass  pass  pass   pass  pass  pass  pass
reset, seed 7        pass  pass  pass   pass  pass  pass  pass
reset, seed 8        pass  pass  pass   pass  pass  pass  pass
reset, seed 9        pass  pass  pass   pass  pass  pass  pass
apb                  pass  pass  pass   pass  pass  pass  pass
cases                pass  pass  pass   pass  pass  pass  pass
===================  ====  ====  =====  ====  ====  ====  ===

Run bp0 is the same table on the bench before the fix (commit fd5ffd9). It
failed ``table_sweep`` at 0.80 to 0.833 ns on releases 1.0 and 1.2 and at
0.85 ns on release 1.2, and ``reset`` at 0.833 and 0.95 ns on release 1.0
and at 0.80, 0.833 and 0.90 ns on release 1.2, at every seed.

Run bw1 widens the sweep to 0.80 to 1.0 ns in 0.01 ns steps plus 0.833 ns,
with the reset run at five seeds (7 and 1 to 4): 352 of 352 runs pass on
release 1.0 and 352 of 352 on release 1.2. The two edge faults above were
found by the first passes of this sweep.

Planted faults
--------------

Run bf1 puts each patch of ``tests/faults`` on a copy of release 1.2's
sources. Every run passes on the clean copy and fails on the faulted one
with the expected line (first such line below).

=====================  ======  ==================================================================
fault                  period  failing line
=====================  ======  ==================================================================
fmask_queue_release    0.833   FMASK cleared, interrupt released from the queue, offset -27: due
                               22.9 ns before the FMASK write started, yet not sent from the
                               pending bit
fmask_queue_release    1.0     the same at offset -27, due 25.9 ns before the write
table_word_late        0.833   table sweep, interrupt released from the queue, offset 145: word 2
                               is old, though its write completed 0.9 ns before the interrupt was
                               due
table_word_late        1.0     the same at offset 119, 0.1 ns before due
first_write_dropped    0.833   power-up: traffic still outstanding after 1500 cycles
first_write_dropped    1.0     the same
fmask_sweep_short      1.0     FMASK cleared, interrupt released from the queue: no release
                               settled before the write started
=====================  ======  ==================================================================

These faults were not run on the old bench. By its terms, the old check
(``direct == 1``) holds for the FMASK fault, and the old range (to 190 ns
at 1.0 ns) ends before the third write completes, so its word-2 check has
nothing to judge. The dropped
first write is caught by the power-up drain and by the port rule on
``pkt_ready`` during the table initialisation; the check on the first
``pkt_ready`` cycle itself does not fire, because the driver does offer
the write.

Sign-off
--------

Runs fr1 and frel are the grade's sign-off on the bench before the fix,
and runs fr2 and frel2 the same layout with the fixed bench. Nothing else
changed: the RTL, netlists, layout and views are those of run fr1.

=========================  =========================  ===========================
check                      before (fr1, frel)         after (fr2, frel2)
=========================  =========================  ===========================
sign-off, ``--record``     SIGNOFF OPEN, 25 pass      SIGNOFF PASS, 29 pass
release run                SIGNOFF FAIL, 26 pass      SIGNOFF PASS, 30 pass
bench                      14 of 16                   16 of 16
gatesim                    20 of 24                   24 of 24
coverage                   not measured               lines 99.7 %, branches 99.1 %
mutants                    not judged                 29 of 30, control 19 of 20
setup at SS, hold at FF    +19.7 ps, +9.35 ps         +19.7 ps, +9.35 ps
record check (release)     26 of 26                   26 of 26
=========================  =========================  ===========================

The mutants that survive are 21 (``deferred_write_ahead`` inverted in the
completion request) and 98 (``table_start`` stuck at 1 in the table word
select), the same two as in the earlier releases. The sign-off bench runs
the 833 ps clock as 0.834 ns, since its half period rounds to 417 ps at the
bench's 1 ps precision; the period table's 0.833 ns column runs the same.

Not checked
-----------

- The period table runs in the simulator's Verilator mode, and the
  sign-off command's bench in Verilator. The two give different random
  start states for the same seed, so the reset run differs between them
  from its first cycles; both pass.
- Release 1.1's bench was run at the seven periods (98 of 98 pass) but
  not in the wider sweep of run bw1.
