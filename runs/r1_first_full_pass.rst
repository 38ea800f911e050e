Run r1: first full pass to GDS and the whole sign-off
=====================================================

Netlist synthesized from the RTL of commit 0d39940 (50,528 cells at
synthesis), with the flow scripts of commit 4f2cf28, taken through clock tree, routing, fill and the GDS merge on the outline of
run p3 (517.7 x 131.5 um), then through every check of the sign-off
command in both modes at SS, TT and FF. Verdict: SIGNOFF FAIL, with 23
checks passed and structure, crossings, slack, ir, drc and record failed.
Figures that involve the SRAMs rest on their abstract models and are
estimates.

Sign-off lines, as reported::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    FAIL  structure    3 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  slack        43 of 45 items passed
            fail hold/func/FF: -0.006418 ns, u_arbiter.header_credit[18]$_DFF_P_/QN
                 to u_tlp.g_out_entry[0].entry_data[24]$_DFF_P_/SI; 1 of 36214 endpoints
    FAIL  ir           1 of 3 items passed
            fail drop/VDD: 6.0297 % (at most 3), 42.2 mV at u_window.u_window_m3.u_macro
            fail drop/VSS: 3.3034 % (at most 3), 23.1 mV at u_window.u_window_m1.u_macro
    FAIL  drc          3 of 4 items passed
            fail rule/M9.W.5: 20 of 'Max. width of M9 : 2000nm'
    ERROR record       runs/signoff.csv has no row for hif
    figures: setup_slack_ns=0.030622 hold_slack_ns=-0.006418 power_mw=162.55
             die_area_um2=68072 core_area_um2=66675 cell_area_um2=11506

Diagnosis and the fixes that followed:

- Structure: the two lockup latches of chain 19, 45 header bits that the
  memory write format fixes, and four inputs that the design does not read
  (the APB address's two low bits, the top bit of the credit return's TC
  with four classes, and ``pkt_first``) were not listed. They are now
  allowed, each with its reason. Not rerun.
- Crossings: 1,689 crossings have no entry yet. The sign-off command wrote
  drafts (reset synchronizers, the request and acknowledge synchronizers
  and the bundles that they qualify). Open.
- Hold at FF: one endpoint 6.4 ps short, a path into a scan input of the
  output skid. Open, for a hold ECO on the routed database.
- IR drop: the worst VDD point lies at the window memories beside the
  sensor. The middle VDD bump column feeds VDD_SNS, so the core grid there
  is fed from columns 80 um away, as the third design review predicted.
  Open: the grid needs core straps beside the sensor column.
- DRC: the 16 um bump pads on M9 broke the layer's 2 um maximum width. The
  flow now keeps each pad to its strap's width. Not rerun.
- Record: runs/signoff.csv is recorded once the layout settles.

Power from the workload run: 162.6 mW (estimate, SRAMs at the
specification's figures). Setup is met in every mode at every corner
(+30.6 ps worst). The routed layout and the global-route congestion map:

.. image:: r1_final.png

.. image:: r1_congestion.png
