Runs h8b1 and h8m1: the bench and the model at eight classes
============================================================

Release 3.0 (level ``hif8``) is release 1.3's function built with
``NUM_CLASSES`` = 8. Run h8b1 is the locked testbench on the sources from
``make hif8-sources`` (release 1.1 and 1.2 patches, then
``eco/hif8_rtl.patch``), built once in the simulator's Verilator mode.
Run h8m1 is the Python reference model of the same sources at eight
classes. Both ran on commit 7e3ab17, with ``eco/hif8_design.json`` as
commit 6107db8 later committed it. Neither run changes the
bench, the RTL or the model. Every one of the 126 bench logs prints
``8 classes``, which the bench reads from CONFIG::

    make hif8-sources
    make bench-periods BENCH_DESIGN=eco/hif8_design.json BENCH_PERIODS="0.833 1.0" \
        THREADS=4 SIM_DIR=/var/cache/mirfak-hif-build/h8bench
    make bench-periods BENCH_DESIGN=eco/hif8_design.json THREADS=4 \
        SIM_DIR=/var/cache/mirfak-hif-build/h8bench/all
    cd build/hif8/src/model && python3 -m pytest -q test_hif_model.py
    python3 /var/cache/mirfak-hif-build/h8bench/h8m1.py

The pytest line also ran with a plugin that counts the class count of every
``Engine`` and ``CreditLedger`` made and the classes that get data writes
(``h8m1_plugin.py``). ``h8m1.py`` drives the model at ``num_classes=8``,
with four classes as the contrast. Neither script is committed. Both are
kept with the logs in ``/var/cache/mirfak-hif-build/h8bench``.

Results
-------

The first call (0.833 and 1.0 ns) passed 28 of 28 runs, with 42 sweep
check lines. The second (the default seven periods) passed 98 of 98, with
147 lines. The reset run takes seeds 7, 8 and 9. At 0.833 and 1.0 ns the
two calls printed the same sweep counts. No run failed, so there is no
failure to trace.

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

Places that depend on the class count
-------------------------------------

The RTL is in ``build/hif8/src/rtl`` and the bench in ``build/hif8/src/tb``.
The counts are from lines that the runs print, and are the same at 0.833
and 1.0 ns unless two are given (0.833 / 1.0). "No count" means that the bench prints
no count for that condition.

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - place
     - at eight classes
     - run and check
     - condition count
   * - TC to class (``hif_stage`` ``head_class``, ``hif_completion`` ``class_of``, ``hif_arbiter`` ``return_class``; bench ``class_of``, ``tc_in_class``)
     - The identity. The branch for TC at or above ``NUM_CLASSES`` cannot be taken. Each class has one TC, and the bench returns credits on TC = class
     - Every run: the scoreboard matches each TLP to the queue of its header TC's class. The workload and random runs stream all eight classes
     - No count for each class. Workload 4,917 TLPs; random 15,285 / 14,755 TLPs over its three seeds
   * - Window memory to class (``hif_window``, ``PAIRED``)
     - ``PAIRED`` is false for every class. Class c owns memory c alone, 256 lines, line = ``read_pointer[7:0]``. Member 1 is never used
     - full, "class window": class 2 fills its memory. held: class 3 fills to its limit
     - class 2 took 252 writes; class 3 reached its limit in held trials 4 to 6 and 10 to 13
   * - ``class_room`` at 248 of 256
     - ``ROOM_LIMIT`` 248 for every class (504 for a paired class at four classes). The bench's ``window_size`` is 256 and its ``window_room`` 248
     - full: ``taken > 248 && taken <= 258``. held: trials 10 to 13 stop at 250 to 252 held beats, and trials 4 to 6 (two-beat) at 500 beats, both at the class window and not at the buffer
     - 252 writes at every period; held trials 4 to 6: 500 beats, trials 10 to 13: 250, 252, 250, 250
   * - Weights of eight classes (``hif_regs``, WEIGHT at 0x010 to 0x02C; CONFIG = 8)
     - Eight registers, below SENSOR_LIMIT at 0x040. The arbiter's ``share`` is the weight, and 0 counts as 1
     - apb: all eight written (7c + 1) and read back, CONFIG read as 8; reset: defaults of 16 after each reset. order and reset: ``weighted_shares`` on classes 5 and 6. workload: weights 4 to 34 on all eight classes, judged only on rate
     - No count for the register checks. order: 119 and 40 beats for weights 12 and 4. reset, seed 7, before presetn: 118 and 40; after the core reset, at 16 and 16: 117 and 108 / 117 and 116. Workload 1.0000 beats per cycle, with 55 of 4,917 TLPs reordered
   * - Deficits of eight classes (``hif_arbiter`` ``deficit``, ``DEBT_LIMIT`` 128, refill)
     - Eight 11-bit deficits. ``hungry`` and ``ready_twice`` are 16 bits wide, indexed up to ``pointer`` + 7
     - workload, order (credit pauses, weighted shares), credits (starved class)
     - No count of refills or of the debt limit. Credit pauses: 0.9993 in and 0.9530 out, 0 refused; starved class: 1.0000 in and out
   * - Oldest-tag compare across eight classes (``hif_completion`` ``head_blocked``, ``hif_window`` ``tag_room``)
     - Eight compares of ``oldest_tag`` against the head's tag, and eight against ``next_tag`` for the tag spread
     - order: a completion behind a long write of each class but 3 and 4 (classes 0, 1, 2, 5, 6, 7), and the tag wrap. Every release TLP is checked against the unretired data writes
     - No count printed for the six long-write checks. Tag wrap: stalled after 32,750 writes (limits 32,744 to 32,751). Releases in random: 838 / 747
   * - Completion release (``hif_completion``, ``cpl_req_class`` to the arbiter's credit check)
     - The release waits for all eight classes, and the credit check is made on the class of the TC
     - latency: 24 trials, data and release classes drawn among eight. full: completions behind a held class 2 write. credits: a completion and an interrupt of class 5
     - latency: worst 8 cycles (limit 12), and the check that all 24 trials were measured passed. full: stalled after 124 completions, and the check that 300 of 300 were sent passed
   * - Held-class balance rule (``hif_stage`` ``class_balance``, ``heavy_bank``, ``leans_bank``, ``read_yield``)
     - Eight balances, indexed by ``beat_class[2:0]``
     - held: class 3 held, 14 trials, of which 10 are judged
     - No count of ``read_yield`` or of ``bank_low``. Judged trials: input 1.0000 with room, no refusal with room; worst trial: others sent 0.7117 against 0.7215 offered

The held run's room line is 448 beats (512 less the 64-beat round trip).
At eight classes the class window stops the held class of the two-beat
trials at 500 beats (250 writes), above that line. The judged windows are
therefore unaffected, but in those three trials the held class stops at its
window limit and does not fill the buffer with its own beats.

Conditional checks
------------------

These are the counts that the ``table_sweep`` run prints
(``sweep check ...``) at eight classes. No other run prints such lines.
Every count equals run bp1's at four classes. The sweeps use classes 2 and
0, which are the same classes at either count. At all seven periods the
same six checks are not run.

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
   * - FMASK set, from the queue: not sent after the write when due after it
     - not run
     - not run
   * - FMASK set, from the queue: sent when due before the write
     - 14
     - 12
   * - FMASK set, pending bit: PBA bit clear once sent
     - 52
     - 48
   * - FMASK set, pending bit: PBA bit set unless sent
     - 48
     - 40
   * - FMASK set, pending bit: not sent after the write when due after it
     - not run
     - not run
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

Model (run h8m1)
----------------

``hif_model.NUM_CLASSES`` is 8 in ``model/`` and in the hif8 sources, so
``Engine()`` and ``CreditLedger()`` default to eight classes. No patch
changes the model's class count. ``test_hif_model.py`` runs under pytest,
and all 45 tests pass. The plugin counted 13 ``Engine`` objects and 1
``CreditLedger``, all at eight classes.

The tests are written for no particular class count. With every ``Engine``
and ``CreditLedger`` forced to four classes, the same 45 pass. Data writes
go only to classes 0, 1 and 3 (``test_sequence_and_kind_errors``,
``test_function_mask_leaves_completions``,
``test_order_check_finds_passing_completion``, ``test_engine_lists``). No
test gives a data write to classes 4 to 7 or checks where TC 4 to 7 goes.
Such a test would need writes on TC 4 to 7, and checks of ``data_tlps``,
``check_order`` and ``CreditLedger`` on classes 4 to 7 against their
aliases at four classes.

``h8m1.py`` makes those checks. All 21 pass:

- TC 0 to 7 go to eight queues, classes 0 to 7 (at four classes: 0 to 3,
  then 0 to 3 again).
- 200 random trials over TC 0 to 7 cover all eight classes with data,
  completions and interrupts. ``check_order`` passes each legal
  interleaving and finds each of the 200 same-class swaps. It also finds
  a release moved ahead of an earlier data write in all 148 trials that
  have one.
- A completion behind a TC 7 write passes only when sent after it.
- A TC 4 write sent ahead of an earlier TC 0 write is allowed at eight
  classes and a fault at four.
- TC 7's credits do not pay for a TC 3 TLP at eight classes, and do at four.
  One TLP on each of TC 0 to 7 fits its own class's grant.
- The directed cases, regenerated with the model at eight and at four
  classes, equal ``tests/cases`` byte for byte. The bench's ``cases`` run
  sorts their data beats by class.

The model has no windows, ``class_room``, weights, deficits or balance rule,
so it does not cover those places.

Not run
-------

- The RTL's TC alias branch (TC at or above ``NUM_CLASSES``) in the stage,
  completion and arbiter. It cannot arise at eight classes.
- Paired window memories (member 1, interleaved lines, ``ROOM_LIMIT``
  504). These cannot arise at eight classes.
- The bench's sharing of one class by several TCs (``tc_in_class`` and the
  credit returns that take turns among TCs). At eight classes each class
  has only one TC.
- Six sweep checks at every period: the table sweep's three word checks
  after a completion, the FMASK-set "not sent after the write" check in
  both modes, and the pending-bit "sent when due before the write" check.
- The bench prints no counts for the held-class balance rule
  (``read_yield``), the deficit refill or debt limit, the six long-write
  checks of the oldest-tag compare, or the TLPs of each class. Weight
  shares are judged only on classes 5 and 6.
- Only classes 2 and 3 fill their window to ``class_room``. The other six
  classes never reach it.
- The model tests give no data write to classes 4 to 7. Only the
  uncommitted ``h8m1.py`` covers them.
- The sign-off command's Verilator build of the bench and the gate-level
  runs at eight classes. Runs h8b1 and h8m1 are RTL runs only.
