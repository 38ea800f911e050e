Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in function mode, with scan flops, clock gates, 5%
derates and 30 ps of uncertainty, and ideal clocks before the tree.
Overflow is that of a trial global route on the placed design. Area is the
standard-cell area of the synthesized netlist for the synthesis and placement
runs, and of the routed netlist from run r1 on. From run r1 on, slack is the
sign-off command's worst over both modes, and hold is at FF. DRC counts markers of rules that
stock blocks do not break. Figures that involve the
SRAMs rest on their abstract models and are estimates.

=====  =======  ==============  ========  ===  =========  ========  ===  ======  ========  ===============================
run    commit   stage reached   WNS (ps)  TNS  hold (ps)  overflow  DRC  cells   area um2  decided
=====  =======  ==============  ========  ===  =========  ========  ===  ======  ========  ===============================
s1     -- [1]   synthesis       +4 [2]    0    --         --        --   77,022  11,285    hold multiplexers: clock gating
s2     -- [1]   synthesis       --        --   --         --        --   61,853  10,095    clock gating kept
s3     -- [1]   synthesis       --        --   --         --        --   49,342  8,190     four classes; sizing record
s4     -- [1]   synthesis       --        --   --         --        --   54,903  9,161     six classes, for the sizing
p1     -- [1]   placement       +41.1     0    -10.2      637       --   77,022  11,285    floorplan and density 0.40
p2     -- [1]   placement       +26.4     0    --         580       --   61,853  10,095    clock gating places and times
p3     331a7ae  placement       +42.2     0    --         1,425     --   48,604  8,196     outline and placed timing
p4     ae21bd8  placement       +141.4    0    --         1,845     --   48,900  8,182     scan and reset checks pass
r1     0d39940  GDS, sign-off   +30.6     0    -6.4       --        20   50,528  11,506    first full pass (r1 record)
r8     2b22aa1  GDS, sign-off   +8.1      0    +9.2       0 [3]     0    50,528  11,572    grid and routed repair (r3 record)
r2     d8e1b47  GDS, sign-off   +114.1    0    +4.7       0 [3]     0    50,014  11,357    reset selection; SIGNOFF PASS
r3     459f602  GDS, sign-off   +25.8     0    +9.5       0 [3]     0    50,014  11,594    frozen outline; SIGNOFF PASS
rel    e2902ff  GDS, sign-off   +25.8     0    +9.5       0 [3]     0    50,014  11,594    clean rebuild equals r3 [4]
r4     5b4b55f  GDS, sign-off   +25.8     0    +9.5       0 [3]     0    50,014  11,594    r3 under the outline goal
h1     4cc6efc  testbench       --        --   --         --        --   --      --        held class fails (F3) [5]
h2     32e172c  testbench       --        --   --         --        --   --      --        class bank balance passes [5]
r5     9854470  GDS, sign-off   +27.5     0    +6.5       0 [3]     0    50,938  11,564    balance RTL; SIGNOFF PASS [6]
r6     2231e2c  release run     +27.5     0    +6.5       0 [3]     0    50,938  11,564    release bars: SIGNOFF PASS [7]
rel1   8bad462  GDS, sign-off   +27.5     0    +6.5       0 [3]     0    50,938  11,564    clean rebuild equals r5 [8]
rel2   96ee13d  GDS, sign-off   +27.5     0    +6.5       0 [3]     0    50,938  11,564    release 1.0, clean rebuild [9]
e1     bc53b35  ECO sign-off    --        --   --         --        --   --      --        a cell and a net shared a name [10]
e2     -- [11]  ECO sign-off    +26.7     0    -24.4      --        --   50,982  --        no pclk flop at a chain end [10]
e3     8ab26db  ECO sign-off    +27.5     0    +6.4       --        --   50,982  11,572    chain splice, decode hold [10]
e4     0d8b21d  ECO sign-off    +27.5     0    +6.4       --        0    50,982  11,573    review G1, G2; flag slew 40.5 [10]
e5     -- [12]  ECO sign-off    +27.5     0    +0.3       --        0    50,982  11,572    flops at their clock leaf [10]
e6     f29072e  ECO sign-off    +27.5     0    +6.4       --        0    50,982  11,572    release 1.1: SIGNOFF PASS [10]
rel3   5115bbf  GDS, sign-off   +27.5     0    +6.4       0 [3]     0    50,982  11,572    release 1.1, clean rebuild [13]
sp1    -- [15]  ECO layout      --        --   --         --        --   50,982  --        spare flops only near a leaf [14]
sp2    9fbbff3  ECO sign-off    +27.5     0    +6.45      --        0    50,982  11,636    spare cells: SIGNOFF PASS [14]
sp3    -- [15]  ECO layout      --        --   --         --        --   50,982  --        spares keep incremental route [14]
al1    -- [15]  ECO layout      --        --   --         --        --   50,874  --        changed nets routed whole [16]
al2    -- [15]  ECO sign-off    +27.5     0    +6.45      --        0    50,874  11,636    decode slew, port buffer [16]
al3    993b612  ECO sign-off    +27.5     0    +6.45      --        0    50,874  11,636    release 1.2: SIGNOFF PASS [16]
rel4   992d439  GDS, sign-off   +27.5     0    +6.45      0 [3]     0    50,874  11,636    release 1.2, clean rebuild [17]
pa1    f87180f  power report    --        --   --         --        --   50,874  11,636    release 1.2 breakdown [18]
pw1    -- [15]  ECO timing      +24.7     0    +9.1       --        --   50,874  11,636    timer names; rounds put back [18]
pw2    f87180f  ECO sign-off    +22.4     0    +9.32      --        0    50,874  11,636    PASS; views' clk over 1 ns [18]
pa2    d56a113  power report    --        --   --         --        --   50,874  11,636    pw2: 334 uW at SS [18]
pw3    -- [15]  ECO layout      --        --   --         --        --   50,874  --        side inputs' slew [18]
pw4    8563aa5  ECO sign-off    +22.1     0    +8.98      --        0    50,874  11,636    release 1.3: SIGNOFF PASS [18]
pa3    8563aa5  power report    --        --   --         --        --   50,874  11,636    pw4: 343 uW at SS [18]
pw5    b277656  release run     +22.1     0    +8.98      --        0    50,874  11,636    release bars: SIGNOFF PASS [18]
rel5   fbdb7ab  GDS, sign-off   +22.1     0    +8.98      0 [3]     0    50,874  11,636    release 1.3, clean rebuild [19]
fs0    ca85f15  synthesis       0 [2]     0    --         --        --   50,873  8,498     grade: synthesis at 833 ps [20]
fa1    ca85f15  GDS, sign-off   +14.7     0    +9.0       0 [3]     0    50,873  --        grade: 833 ps met; IR 3.016% [20]
fa2    -- [21]  global route    --        --   --         11%       --   50,873  --        whole-run leaf order overflows [20]
fa3    -- [21]  GDS             --        --   --         0 [3]     --   50,873  --        leaf windows: 12,904 hold cells [20]
fa4    -- [21]  GDS             --        --   --         0 [3]     --   50,873  --        hold on routes: 13,937 [20]
fa5    -- [21]  GDS, slack      +17.7     0    -0.8       0 [3]     90   50,873  --        wide M8 on old pitch [20]
fa6    -- [21]  GDS, slack      +20.3     0    +8.2       0 [3]     90   50,873  --        delay cells: 7,946 hold [20]
fa7    -- [21]  GDS             --        --   --         0 [3]     90   50,873  --        spares by the flow [20]
fa8    -- [21]  GDS report      --        --   --         --        --   50,873  --        9 um pitch cuts sensor VSS [20]
fa9    -- [21]  IR, slack       +18.0     0    -10.3      0 [3]     0    50,873  --        IR 2.48%; removal, sensor [20]
fa10   -- [21]  GDS, slack      +20.0     0    +7.5       0 [3]     0    50,873  --        reset synchronizer delay [20]
fa11   5fcbc97  GDS             --        --   --         0 [3]     0    50,873  --        base of release 2.0 [20]
fr1    5fcbc97  ECO sign-off    +19.7     0    +9.35      --        0    50,873  11,446    release 2.0: all but bench [20]
fp1    5fcbc97  power report    --        --   --         --        --   50,873  11,446    fr1: 494 uW at SS [20]
rel6   b14ef2d  GDS, sign-off   +19.7     0    +9.35      0 [3]     0    50,873  11,446    release 2.0, clean rebuild [22]
frel   574b008  release run     +19.7     0    +9.35      --        0    50,873  11,446    release bars: 4 checks fail [23]
mt1    6329456  MTBF estimate   --        --   --         --        --   50,873  11,446    grade: 8.3e5 years at SS [23]
mt2    6329456  MTBF estimate   --        --   --         --        --   50,874  11,636    release 1.3: 9.3e10 years [23]
rel7   de5a202  GDS, sign-off   +19.7     0    +9.35      0 [3]     0    50,873  11,446    rebuild with the MTBF step [24]
bp0    fd5ffd9  testbench       --        --   --         --        --   --      --        old bench: 9 and 13 misses [25]
bp1    9cbb459  testbench       --        --   --         --        --   --      --        fixed bench: 0.80-1.0 ns pass [25]
bw1    9cbb459  testbench       --        --   --         --        --   --      --        0.01 ns steps, 5 seeds pass [25]
bf1    c3a71f9  testbench       --        --   --         --        --   --      --        4 planted faults caught [25]
fr2    66fceeb  ECO sign-off    +19.7     0    +9.35      --        0    50,873  11,446    release 2.0: SIGNOFF PASS [26]
frel2  66fceeb  release run     +19.7     0    +9.35      --        0    50,873  11,446    release bars: SIGNOFF PASS [26]
rel8   3d577a5  GDS, sign-off   +19.7     0    +9.35      0 [3]     0    50,873  11,446    release 2.0, clean rebuild [27]
h8s1   7e3ab17  synthesis       +3.9 [2]  0    --         --        --   62,727  10,411    eight classes: freeze [28]
h8p0   7e3ab17  placement       --        --   --         --        --   62,727  --        spare count of release 1.2 [28]
h8p1   6107db8  placement       -45.7     --   --         --        --   62,727  10,411    outline, pins, early pass [28]
h8b1   7e3ab17  testbench       --        --   --         --        --   --      --        98 of 98 at eight classes [29]
h8m1   7e3ab17  model           --        --   --         --        --   --      --        45 tests at eight classes [29]
h8l1   6107db8  GDS             --        --   --         0 [3]     0    62,727  --        base layout routes clean [28]
h8x1   6107db8  sign-off part   +15.3     0    +9.5       0 [3]     --   62,727  --        base meets 1.0 GHz [28]
h8f1   3cbfc0b  ECO sign-off    +15.6     0    +8.88      --        0    62,727  14,008    release 3.0: SIGNOFF PASS [28]
h8pw1  3ae2d4f  power report    --        --   --         --        --   62,727  14,008    h8f1: 164.7 mW, 491 uW SS [28]
h8r1   41b9189  release run     +15.6     0    +8.88      --        0    62,727  14,008    release bars: SIGNOFF PASS [28]
rel9   8e33b1f  GDS, sign-off   +15.6     0    +8.88      0 [3]     0    62,727  14,008    seven levels, clean rebuild [30]
m4l1   af4c460  GDS             --        --   --         --        0    50,841  --        first mend, three products [31]
m4l2   778eb54  GDS             --        --   --         --        0    51,118  --        1.4 base after debt mend [31]
m4f1   98e7049  sign-off        +29.6     0    +9.12      --        0    51,118  11,389    release 1.4: SIGNOFF PASS [31]
m4c1   b80c41b  project checks  --        --   --         --        --   51,118  11,389    1.4: every check passes [31]
m4pw1  98e7049  power report    --        --   --         --        --   51,118  11,389    161.1 mW, 333 uW SS [31]
mfl2   778eb54  GDS             --        --   --         --        0    50,694  --        2.1 base, 833 ps [31]
mff1   98e7049  sign-off        +10.2     0    +9.77      --        0    50,694  11,345    release 2.1: SIGNOFF PASS [31]
mfc1   b80c41b  project checks  --        --   --         --        --   50,694  11,345    2.1: read-back per corner [31]
mfpw1  98e7049  power report    --        --   --         --        --   50,694  11,345    192.3 mW, 417 uW SS [31]
m8l2   778eb54  GDS             --        --   --         --        0    62,997  --        3.1 base, eight classes [31]
m8f1   98e7049  sign-off        +3.9      0    +9.83      --        0    62,997  13,820    release 3.1: SIGNOFF PASS [31]
m8c1   b80c41b  project checks  --        --   --         --        --   62,997  13,820    3.1: read-back per corner [31]
m8pw1  98e7049  power report    --        --   --         --        --   62,997  13,820    164.1 mW, 455 uW SS [31]
rel10  ea677da  release run     +29.6     0    +9.12      --        0    51,118  11,389    1.4, 2.1 release bars pass [32]
rel11  4fd67b5  release run     +3.9      0    +9.12      --        0    62,997  13,820    all three release bars pass [33]
wt0    -- [36]  testbench       --        --   --         --        --   --      --        five new cases fail [34]
wt1    eb5c72d  testbench       --        --   --         --        --   --      --        rate mend passes them [34]
w4l0   -- [35]  GDS             -34.9     --   --         --        --   --      --        first refill form misses [34]
w8l0   -- [35]  GDS             -9.1      --   --         --        --   --      --        grant path with hold cells [34]
w4l1   224e74a  GDS             --        --   --         --        0    52,853  --        1.5 base, rate mend [34]
wfl1   224e74a  GDS             --        --   --         --        0    52,941  --        2.2 base, 833 ps [34]
w8l1   224e74a  GDS             --        --   --         --        0    67,965  --        3.2 base, eight classes [34]
wff0   224e74a  sign-off part   -1.1      -2   --         --        --   52,941  --        input path raised, misses [34]
w8f0   224e74a  sign-off part   -2.5      -3   --         --        --   67,965  --        input path raised, misses [34]
w4l2   f8f5a97  GDS             --        --   --         --        0    52,853  --        input paths kept [34]
w4s1   f8f5a97  sign-off part   +21.0     0    +9.61      --        --   52,853  --        1.5 timing passes [34]
wfs1   f8f5a97  sign-off part   +7.5      0    +8.81      --        --   52,941  --        2.2 timing passes [34]
w8s1   f8f5a97  sign-off part   +5.2      0    +9.07      --        --   67,965  --        3.2 timing passes [34]
rel12  5a8cabd  GDS, sign-off   +5.2      0    +8.81      --        0    67,965  14,262    1.5, 2.2 pass; 3.2 one miss [37]
rel13  64e9748  GDS, sign-off   +7.5      0    +8.81      --        0    52,941  11,649    1.5, 2.2 pass; 3.2 ended [38]
gx1    64e9748  gate-level run  --        --   --         --        --   67,965  --        apb passes 1 ps late [39]
rel14  1beca1a  GDS, sign-off   +5.2      0    +8.81      --        0    67,965  14,262    1.5, 2.2 pass; 3.2 open [40]
=====  =======  ==============  ========  ===  =========  ========  ===  ======  ========  ===============================

[1] RTL of the units as first written, before they were committed; the
committed versions differ in fixes found by the bench, not in structure.

[2] The synthesis tool's own layout estimate.

[3] No edge over its tracks after the last global route. Up to 109 edges
stand over the router's adjusted capacity, which keeps room for detailed
routing, and detailed routing ends with 0 violations.

Run r8 is route8 in the record r3_signoff_pass.rst, which also covers runs
r2 and r3.

[4] ``make signoff`` on a clean checkout, with an empty build folder: the
final DEF equals that of run r3 byte for byte, the sign-off gives SIGNOFF
PASS with its record check at 20 of 20 figures, and the project's own checks
and the hand-off views pass. It took 26 minutes.

[5] Records h1_held_class.rst. Run h1 is the held-class testbench run on
the frozen RTL (five of ten trials at 128 bytes or more fail), and run h2
the same run on the RTL with the class bank balance (all pass).

[6] Record r5_signoff_pass.rst. The netlist of commit 32e172c placed and
routed in the frozen outline.

[7] ``signoff run signoff/hif.toml --release`` on the layout of run r5:
30 checks pass, nothing is open, and the record check finds all 26 figures
within 2 % of run r5's (runs/r6_release_report.txt).

[8] ``make signoff`` on a clean clone of commit 8bad462 with an empty build
folder, in 36 minutes: synthesis, the flow to GDS, the hand-off views, the
whole sign-off and the project's own checks. The final DEF equals that of
run r5 byte for byte. The sign-off gives SIGNOFF PASS with 30 checks, the
rebuilt views equal the committed ones (9 of 9), and the record check holds
26 of 26 figures. Scan shift, the reset check, the Vt mix, the floorplan
and scan targets, the clock trees, the sensor supply, the hand-off
constraints and the test top all pass (runs/rel1_make_signoff.txt).

[9] ``make signoff`` on a clean clone of commit 96ee13d, the release, in 27
minutes, with the test top now also at TT. The final DEF again equals that
of run r5, and everything passes as in run rel1
(runs/rel2_make_signoff.txt).

[10] Record e_function_mask.rst. Runs e1 to e6 apply the function-mask ECO
to run r5's database and run the release 1.1 sign-off
(``signoff/hif_fmask.toml``) on the result: checks of the script's own
concern for e1 to e3 and the whole sign-off from e4 on. Cells are those of
the patched RTL's synthesis. Run e6 ran with ``--record``
(runs/e6_signoff_report.txt).

[11] The script of commit bc53b35 with the nets' own suffix and a lockup
latch at the chain end, not committed.

[12] The script of commit f29072e without the core flag's hold buffers.

[13] ``make signoff`` on a clean clone of commit 5115bbf, the release 1.1
commit, in 51 minutes: release 1.0 as in run rel2 (SIGNOFF PASS with 30
checks, the final DEF equal to run r5's), then the patches, the synthesis
of the patched RTL, the ECO, release 1.1's views, its whole sign-off
(SIGNOFF PASS with 31 checks, the nine rebuilt views equal to the committed
ones and 26 of 26 figures against run e6's record) and the project's checks
on its layout, all passing. The ECO's final DEF equals run e6's byte for
byte (runs/rel3_make_signoff.txt).

[14] Record sp_spares.rst. Runs sp1 to sp3 add the spare cells to run e6's
database and run the sign-off of level ``hif_spares``
(``signoff/hif_spares.toml``). Cells are those of release 1.1's synthesis.

[15] A version of the script that was changed before it was committed.

[16] Record al_alarm_enable.rst. Runs al1 to al3 make the alarm enable from
run sp2's spares and run the release 1.2 sign-off
(``signoff/hif_alarm_enable.toml``): its physical checks for al2 and al3,
without the testbench groups, which ran on the patched RTL alone, and then
the whole sign-off with ``--record`` on al3's layout
(runs/al3_signoff_report.txt). Cells are
those of the patched RTL's synthesis; the layout's cells are run sp2's.

[17] ``make signoff`` on a clean clone of commit 992d439, the release 1.2
commit, in 86 minutes: releases 1.0 and 1.1 as in run rel3, then the spare
cells, the release 1.2 patches, the synthesis of the patched RTL, the
metal-only change and its views. Each of the four levels gives SIGNOFF PASS
(30, 31, 30 and 31 checks) with its record check at 26 of 26 figures and,
where views are committed, 9 of 9 rebuilt views equal. Each level's final
DEF equals that of runs r5, e6, sp2 and al3 byte for byte, and the
project's checks pass on every level, with both equivalence proofs
(runs/rel4_make_signoff.txt). Slack and cells are release 1.2's.

[18] Record pw_threshold_recovery.rst. Runs pa1 to pa3 are the power
breakdowns of release 1.2 (run al3's layout) and of runs pw2 and pw4, and
pw1 to pw4 the threshold recovery on run al3's database. pw1 ran
sign-off's frozen, electrical, slack and clocks checks only; pw2 and pw4
the whole sign-off of ``signoff/hif_power.toml`` with ``--record``
(runs/pw2_signoff_report.txt, runs/pw4_signoff_report.txt), and pw5 the
release run of the sign-off command on pw4's layout, with nothing open
(runs/pw5_release_report.txt). Cells are those of release 1.2's synthesis.

[19] ``make signoff`` on a clean clone of commit fbdb7ab, the release 1.3
commit, in 107 minutes: the four levels of run rel4, then release 1.2's
sign-off parasitics into the threshold recovery, release 1.3's views, its
whole sign-off and the project's checks on its layout. Each of the five
levels gives SIGNOFF PASS (30, 31, 30, 31 and 31 checks) with its record
check at 26 of 26 figures and, where views are committed, 9 of 9 rebuilt
views equal. Each level's final DEF equals that of runs r5, e6, sp2, al3
and pw4 byte for byte. The project's checks pass on every level, with the
three equivalence proofs, both power breakdowns and the leakage target
(runs/rel5_make_signoff.txt). Slack and cells are release 1.3's.

[20] Record fa_fast_grade.rst. The 1.2 GHz grade (level ``hif_fast``):
synthesis of release 1.2's RTL at 833 ps (run fs0, slack by synthesis's
own layout estimate), trial layouts fa1 to fa11, and the threshold recovery
on fa11's database, whose whole sign-off (run fr1, with ``--record``)
passes every check but the bench, coverage, mutants and gate-level runs
that two runs of the locked testbench hold open at 833 ps
(runs/fr1_signoff_report.txt). Slack and hold of the trial runs come from
sign-off's slack check alone, and fa9's hold figure is its removal check in
shift. DRC counts the router's markers (90 are M8 spacing at 0.7 um).

[21] Settings of ``flow/fast_config.mk`` and ``flow/pdn.tcl`` that changed
between these runs before they were committed; the record gives each.

[22] ``make signoff`` on a clean clone of commit b14ef2d, the release 2.0
commit, in 159 minutes: the five levels of run rel5, then the grade's
synthesis at 833 ps, its layout, sign-off's parasitics of the base layout,
the threshold recovery, release 2.0's views, its whole sign-off, the
gate-level bench at 1.0 ns on its netlists and the project's checks. The
five 1.0 GHz levels give SIGNOFF PASS (30, 31, 30, 31 and 31 checks), and
the grade SIGNOFF OPEN with 26 checks passing, its record at 26 of 26
figures and 9 of 9 rebuilt views equal, and bench, coverage, mutants and
gatesim open on the two locked bench runs of ``signoff/pending``. Each
level's final DEF equals that of runs r5, e6, sp2, al3, pw4 and fr1 byte
for byte, and the project's checks pass on every level
(runs/rel6_make_signoff.txt). Slack and cells are release 2.0's. CI on a
clean clone of the same commit gave 30 passed, 0 failed in 22 minutes,
while run rel6 ran beside it.

[23] Record fa_fast_grade.rst. Run frel is the release run of the sign-off
command on run fr1's layout: bench, coverage, mutants and gatesim fail on
the two locked bench runs, and the other 26 checks pass
(runs/frel_release_report.txt). Run mt1 is ``make synchronizer-mtbf`` on
run fr1's layout, and run mt2 the same two steps on run pw4's (release
1.3's) with ``clk`` at 1,000 ps. The figure is the lowest MTBF of a
synchronizer at SS.

[24] ``make signoff`` on a clean clone of commit de5a202, in 167 minutes:
run rel6's steps, with the grade's synchronizer MTBF estimate added. The
five 1.0 GHz levels give SIGNOFF PASS (30, 31, 30, 31 and 31 checks), and
the grade SIGNOFF OPEN with 26 checks passing and bench, coverage, mutants
and gatesim open as in run rel6. Every level's final DEF equals that of
runs r5, e6, sp2, al3, pw4 and fr1 byte for byte, the MTBF table equals
run mt1's, and every project check passes (runs/rel7_make_signoff.txt).

[25] Record bp_bench_periods.rst. ``make bench-periods`` on the benches of
releases 1.0, 1.1 and 1.2 at 0.80, 0.82, 0.833, 0.85, 0.90, 0.95 and 1.0 ns,
the reset run at seeds 7, 8 and 9. Run bp0 is the bench before the fix (9
of 98 runs fail on release 1.0, 13 on release 1.2), run bp1 the fixed bench
(98 of 98 on each release), and run bw1 the fixed bench at 0.80 to 1.0 ns
in 0.01 ns steps with five reset seeds (352 of 352 on releases 1.0 and
1.2). Run bf1 is ``make bench-faults``: each fault of ``tests/faults`` fails
its runs with the expected message, and the same runs pass without it.

[26] Record bp_bench_periods.rst. The whole sign-off of run fr1's layout
with the fixed bench, with ``--record``: 29 checks pass, among them the
bench, coverage (lines 99.7 %, branches 99.1 %), mutants (29 of 30 and 19
of 20, survivors 21 and 98 as in the earlier releases) and the gate-level
runs (24 of 24) at 833 ps, and the recorded figures equal run fr1's
(runs/fr2_signoff_report.txt). Run frel2 is the release run of the same
layout: 30 checks pass with nothing open, the record at 26 of 26 figures
(runs/frel2_release_report.txt).

[27] ``make signoff`` on a clean clone of commit 3d577a5, the release 2.0
commit, in 173 minutes: run rel7's steps with the fixed testbench, without
the grade's gate-level stand-in at 1.0 ns, and with ``make
bench-all-periods`` (98 of 98 runs at seven periods on each of releases 1.0,
1.1 and 1.2, and 7 of 7 planted-fault runs caught). All six levels give
SIGNOFF PASS (30, 31, 30, 31, 31 and 30 checks, each record at 26 of 26
figures). Every final DEF equals that of runs r5, e6, sp2, al3, pw4 and fr1
byte for byte, the MTBF table equals run mt1's, and every project check
passes (runs/rel8_make_signoff.txt). CI on a clean clone of the same commit
in a bare environment gave 31 passed, 0 failed, in 29 minutes of steps
while run rel8 ran beside it.

[28] Record h8_derivative.rst. The eight-class derivative (level
``hif8``): synthesis of the frozen RTL, the outline drawn from it, a new
base layout on release 2.0's settings, its threshold recovery (run h8v1)
and its whole sign-off with ``--record`` (runs/h8f1_signoff_report.txt).
Run h8r1 is the release run of the same layout: 30 checks pass, the record
at 26 of 26 figures (runs/h8r1_release_report.txt).
Run h8p1's slack has ideal clocks before the tree's repair. Every project
check passes but the hand-off read-back at FF, which stands in
signoff/pending.

[29] Record h8_eight_classes.rst. The locked testbench of release 1.2 at
eight classes passes 98 of 98 runs at seven periods from 0.80 to 1.0 ns,
and the reference model's tests pass with eight classes.

[30] ``make signoff`` on a clean clone of commit 8e33b1f, the release 3.0
commit, in 162 minutes, with the derivative built beside the six released
levels. All seven levels give SIGNOFF PASS (30, 31, 30, 31, 31, 30 and 30
checks, each record at 26 of 26 figures). Every final DEF equals that of
runs r5, e6, sp2, al3, pw4, fr1 and h8v1 byte for byte, and release 2.0's
MTBF table equals run mt1's. Every project check passes but the
derivative's hand-off read-back at FF, as in run h8c1, so the target ends
with an error (runs/rel9_make_signoff.txt). The row's figures are the
derivative's.

[31] Record m_mends.rst. Releases 1.4, 2.1 and 3.1: the STATUS clear and
the class weights mended by patch, and each product laid out anew from the
mended RTL. The first layouts of the three products (run m4l1 and its
twins) were laid out again after the debt-limit mend (runs m4l2, mfl2 and
m8l2, each with release 1.3's threshold raise as its last stage). The
m*f1 rows are the sign-off runs with ``--record``
(runs/m4f1_signoff_report.txt, mff1_signoff_report.txt,
m8f1_signoff_report.txt); their cell counts are those of synthesis. The
m*c1 rows are the project checks, with the hand-off constraints written for
each corner.

[32] ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
ea677da, the release commit of releases 1.4, 2.1 and 3.1, with the three
products side by side. Releases 1.4 and 2.1 give SIGNOFF PASS with the
release bars (30 checks each, the record at its figures, the committed
views rebuilt, 13 of 13), and every project check of both passes, the
hand-off read-back for each corner among them. The benches at every period
pass at four and eight classes (98 of 98 each), and the planted faults are
caught (7 of 7). Release 3.1 was still in its sign-off run when the excerpt
was taken (28 checks passed, none failed), so its verdict and checks are
not in this record (runs/rel10_make_signoff.txt). The row's figures are
release 1.4's.

[33] ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
4fd67b5, which differs from the release commit ea677da only in documents
and run records, with the three products side by side (114 minutes).
Releases 1.4, 2.1 and 3.1 each give SIGNOFF PASS with the release bars (30
checks each, the record at its figures, the committed views rebuilt, 13 of
13), and every project check of each passes. The benches at every period
pass at four and eight classes (98 of 98 each), and the planted faults are
caught (7 of 7). Every final DEF is byte-identical to that of the recorded
layout runs, and the MTBF tables equal those of runs m4c1, mfc1 and m8c1
(runs/rel11_make_signoff.txt). The row's slack and cells are release
3.1's, its hold release 1.4's: the least of the three.

[34] Record w_rate.rst. Releases 1.5, 2.2 and 3.2: the rate mend by
patch, and each product laid out anew from the mended RTL. The w*l1 rows
are the first base layouts with the threshold raise as their last stage.
Their sign-off runs with ``--record`` (w4f0 and the two rows above) were
stopped after the slack check: release 1.5 passed it, and the two rows give
the misses. The w*l2 rows redo the raise with the input paths kept, and the
w*s1 rows are sign-off's parasitics and slack on them. Cell counts are
those of synthesis.

[35] RTL of a form that was changed before it was committed. The slack is
the threshold recovery stage's, with sign-off's parasitics.

[36] The testbench of commit eb5c72d on release 1.4's RTL (commit
2c37ae2).

[37] ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
5a8cabd, the three products side by side at 5 threads each. Releases 1.5
and 2.2 give SIGNOFF PASS (29 checks each, the committed views rebuilt, 13
of 13) and record their figures. Release 3.2's sign-off was ended by the
out-of-memory killer while a CI run ran beside it, and its sign-off and
project checks ran again in the same clone: 28 of 29 checks pass, and
gatesim fails the apb run of the synthesized netlist (w_rate.rst).
Release 2.2's MTBF step ran again with the per-cell load of commit 7272cfa.
Every other project check passes, and so do the benches at every period
(98 of 98 at each class count) and the planted faults (7 of 7). Every final
DEF is byte-identical to that of runs w4l2, wfl2 and w8l2
(runs/rel12_make_signoff.txt). The row's slack and cells are release 3.2's,
its hold release 2.2's: the least of the three.

[38] ``make signoff`` on a clean clone of commit 64e9748, the release
commit of releases 1.5, 2.2 and 3.2, with nothing beside it. Releases 1.5
and 2.2 give SIGNOFF PASS with 30 checks each (the record at 34 of 34
figures, the committed views rebuilt, 13 of 13), and every project check
of both passes. The benches at every period pass at four and eight classes
(98 of 98 each), and the planted faults are caught (7 of 7). The kernel's
out-of-memory killer ended release 3.2's sign-off after its crossings
check, so the three sign-offs side by side exceed the machine's 47 GB;
run again by itself in the same clone (make signoff-hif8), release 3.2
gives SIGNOFF OPEN with 29 checks passed (the record at 34 of 34) and only
the pending gate-level run open, and every project check passes, the APB
run on its synthesized netlist among them (runs/rel13_make_signoff.txt).
Every final DEF equals run rel12's. The row's figures are release 2.2's.

[39] Release 3.2's apb run on its synthesized netlist, in sign-off's own
gate-level build of run rel13, with the testbench unchanged and with a
copy whose 16 APB assignments, which the simulator warns it runs as
blocking ones, take effect 1 ps after the pclk edge. The unchanged
testbench fails at 25,480 ns from every start, and the copy passes from
all four (runs/gx1_apb_race.txt). The copy serves this run alone.

[40] ``make signoff`` on a clean clone of commit 1beca1a, the release
commit of releases 1.5, 2.2 and 3.2, with nothing beside it and at most two
sign-off runs at once: 170 minutes in one piece, at most 29.3 GB of memory
in use. Releases 1.5 and 2.2 give SIGNOFF PASS with 30 checks each, and
release 3.2 SIGNOFF OPEN with 29 checks passed and only the pending
gate-level run open; the record stands at 34 of 34 figures on all three.
Every project check passes, and so do the benches at every period (98 of
98 at each class count) and the planted faults (7 of 7). Every final DEF
equals run rel13's (runs/rel14_make_signoff.txt). The row's slack and
cells are release 3.2's, its hold release 2.2's.
