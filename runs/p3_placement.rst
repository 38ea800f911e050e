Run p3: first placement of the four-class netlist
=================================================

Netlist of commit 331a7ae (48,604 cells, 8,196 um2), outline from
``flow/outline.py``: 517.7 x 131.5 um die, 46.0% utilization at the start
(cells, taps and macros over the core), 48.7% after placement. Scan: 16,223
flops in 20 chains of 811 to 812. The floorplan check passed with no miss.

Placed timing at SS, function mode: WNS +42.2 ps, TNS 0. The worst paths run
from the completion unit's request select into the arbiter's grant address
register::

    Startpoint: u_completion.out_select$_DFFE_PP_
    Endpoint:   u_arbiter.grant_addr[49]$_DFFE_PP_
      34   25.1   76.5   27.1  675.7 v rebuffer9458/Y (INVx3_ASAP7_75t_SL)
      12    6.7   36.9   78.3  754.0 v rebuffer6490/Y (BUFx2_ASAP7_75t_L)
                              899.6   data arrival time
                              941.8   data required time
                               42.2   slack (MET)

The 64-bit address select fans out to every class's TLP-cut arithmetic; it
is the first path to pipeline if later stages lose margin.

Trial global route: 1,425 tracks of overflow, all on horizontal layers (M4
536, M6 736, M2 145), with 0.1% of the die above capacity. The tightest spot
is (345, 16) um at the middle of the south edge, where the header, transmit
controls and credit pins meet the builder's output registers. Earlier runs
on the larger netlists (p1, p2) overflowed by 637 and 580 tracks at lower
cell density; the south-edge pin band is the place to widen before
detailed routing.

Not run here: clock tree, routing, extraction and the sign-off timing
with propagated clocks.

.. image:: p3_place.png

Run p4: placement after the completion and scan fixes
-----------------------------------------------------

Netlist of commit ae21bd8 (48,900 cells, 8,182 um2), same outline: 46.0%
at the start, 48.8% placed. The completion unit's request select now
registers its vector compares a cycle early, which removed p3's worst path;
placed WNS is +141.4 ps, TNS 0. With the inferred clock gates' test enable
joined to scan_en, all 20 chains return their pattern in the scan shift
simulation (16,226 scan flops, 811 to 812 a chain, two lockup latches on
chain 19), where none did on p3's netlist. The four-state reset check finds
every control output known after reset. The trial global route overflows
1,845 tracks, still at the middle of the south edge (107% at (345, 16) um).
