Sizing: clock gating and the number of classes
==============================================

The first synthesis of the whole block (run s1, eight classes) gave 77,022
cells against the planned 50,000. Of these, 17,818 were AO32 cells that
hold a register's value when its enable is low, and about 17,500 were
inverters behind QN-only flops. The kit has no flop with an enable, so every
enabled register bit paid for a multiplexer.

Fix: synthesis now turns register enables into clock gates
(ICGx1/ICGx2, LVT), which the plan asks for anyway. Run s2 had 1,068 gates
and 10,423 AO32 cells left, for 61,853 cells and 10,095 um2 of standard
cells (-20% cells, -11% area).

The sizing rule sets the number of traffic classes to the value in 4 to 8
that comes nearest 50,000 cells. With clock gating:

=========  ============  ===========  ====
classes    cells         area um2     run
=========  ============  ===========  ====
4          49,342        8,190        s3
6          54,903        9,161        s4
8          61,853        10,095       s2
=========  ============  ===========  ====

We chose four classes (``NUM_CLASSES = 4``, class = TC modulo 4). The
bench reads the class count from CONFIG and passes at four and at eight.
At commit 331a7ae (run p3's netlist) the count is 48,604 cells.

Not checked: the cell count after placement, clock tree and repair, which
adds buffers.
