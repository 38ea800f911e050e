Runs h1 and h2: throughput while a class is held
================================================

Run h1 is the testbench's new ``held`` run (commit 4cc6efc) on the frozen
RTL of commit 36179d8. Run h2 is the same run on the RTL of commit 32e172c.
Both were run by the sign-off command's bench check in Verilator
(``signoff run signoff/hif.toml --only lock,design,bench``).

Run h1
------

One class has no credits and gets 2- to 5-beat writes while the other three
stream with credits to spare, until the buffer is full. Five of the ten
trials at 128 bytes or more refused input beats while the buffer had room::

    held trial 6, 2-beat held write in every 4, others 5-beat: input stalled
      with 508 held beats staged, first refusal with room at 331
    FIGURE held_class_input_beats_per_cycle 0.8254
    FIGURE held_class_output_beats_per_cycle 0.7268
    FIGURE held_class_offered_beats_per_cycle 0.8826
    FAIL  bench  15 of 16 items passed

With the reader busy, the writer had to take the other bank, and the
free-line counts steered only the idle cycles. The reads repeat the bank
pattern of the writes one round trip earlier, so under a regular interleave
the reader's bank in the held beats' cycles repeats as well. A probe in a
debug copy of the RTL showed 250 of the first 333 held beats of trial 6 in
bank 0. Bank 0 filled at about 340 held beats, every later beat had to go
to bank 1, which the reader also read, and input and output fell towards
0.5 beat per cycle. The idle-cycle rule made it worse, since a beat put in
the emptier bank is read later and that read forces later writes into the
fuller one. This is review item F3, and it misses the throughput target
for writes of 128 bytes or more.

Fix
---

The writer keeps, for each class, its beats in bank 0 less those in bank 1,
and the reader passes the class of each slot that it releases. When the bank
left to the writer has fewer than 64 free lines and the beat's class is 16
or more beats heavier there, the beat goes to the bank being read, and that
read waits one cycle. Idle-cycle writes take the bank where the class has
fewer beats. The rule acts only while a class has many beats staged, and the
output then has cycles to spare. A first version without the 64-line
condition also yielded for streaming classes with 1 KB writes and failed the
``order`` run (unaligned 1 KB writes at 0.9975 beat per cycle out).

Run h2
------

All twelve runs pass, at four classes in sign-off and at eight in a
separate Verilator build::

    FIGURE held_class_input_beats_per_cycle 1.0000
    FIGURE held_class_output_beats_per_cycle 0.6144
    FIGURE held_class_offered_beats_per_cycle 0.6249
    PASS  bench  16 of 16 items passed

=====================================  =============  =============
figure (worst trial, 128 B and more)   run h1         run h2
=====================================  =============  =============
trials failing                         5 of 10        0 of 10
first refusal with room (held beats)   331            none
input with room (beats per cycle)      0.8254         1.0000
others sent against offered            0.7268/0.8826  0.6144/0.6249
one-beat trial, worst input            0.8036         0.8585
sustained workload                     1.0000         1.0000
release latency (cycles)               8              8
=====================================  =============  =============

The one-beat trials are not judged, as the target covers writes of 128
bytes or more. Their worst case in run h2 (one held write in every two
among 2-beat writes) is held back by the descriptor memory port, which
every one-beat write needs, and was 0.88 in run h1. At eight classes the
one-beat trials stop at the class window's 248 entries, before the buffer
fills. Mutants were drawn again in run r5.
