Runs
====

Each row is one run of the partition flow on ``rdp_channel`` through detailed placement, timed at both corners with 5% OCV and 25 ps setup uncertainty on ideal clocks.
Hold is not repaired before the clock tree, so its figures are for reference only.
Rows of routed runs are the flow's final report on extracted parasitics with the clock tree propagated, and their stage gives the router's DRC count.
Area counts standard cells with taps and the eight macros (1,873 um2), over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Core (um)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Area (um2)
     - Utilization
     - Cells
   * - ``channel_place_1``
     - detailed placement
     - 110.7 x 134.19
     - +50.4
     - 0
     - -6.4
     - not measured
     - 5,677
     - 38.2%
     - 26,200
   * - ``channel_place_2``
     - detailed placement
     - 81.38 x 134.19
     - +22.5
     - 0
     - -6.7
     - not measured
     - 5,659
     - 51.8%
     - 25,913
   * - ``channel_place_3``
     - detailed placement
     - 81.38 x 134.19
     - +80.5
     - 0
     - -8.5
     - not measured
     - 5,655
     - 51.8%
     - 25,900
   * - ``channel_route_1``
     - routed, 0 DRC
     - 81.38 x 134.19
     - +47.9
     - 0
     - +17.3
     - 0
     - 6,075
     - 55.6%
     - 30,254
   * - ``channel_route_2``
     - routed, 0 DRC
     - 81.38 x 134.19
     - +36.5
     - 0
     - +17.1
     - 0
     - 6,066
     - 55.5%
     - 30,085
   * - ``channel_freeze_1``
     - routed, 0 DRC, SIGNOFF PASS
     - 86.4 x 134.19
     - +34.0
     - 0
     - +8.5
     - 0
     - 6,033
     - 52.4%
     - 28,769
   * - ``channel_route_3``
     - routed, 0 DRC, SIGNOFF PASS
     - 86.4 x 134.19
     - +19.0
     - 0
     - +17.2
     - 0
     - 6,067
     - 52.3%
     - 28,532
   * - ``channel_route_4``, clean run ``make_signoff_2``
     - routed, 0 DRC, SIGNOFF PASS
     - 86.4 x 134.19
     - +20.4
     - 0
     - +17.5
     - 0
     - 6,071
     - 52.4%
     - 28,762
   * - ``rdp_top_place_1``, first run
     - detailed placement
     - 381.73 x 163.08
     - +41.2
     - 0
     - +4.7
     - not measured
     - 3,383
     - 25.6%
     - 24,238
   * - ``rdp_top_place_1``, fenced
     - detailed placement
     - 381.73 x 163.08
     - -333.0
     - -1,554.7
     - +4.7
     - not measured
     - 3,392
     - 25.7%
     - 24,451
   * - ``rdp_top_place_1``, fenced, repaired
     - detailed placement
     - 381.73 x 163.08
     - +45.7
     - 0
     - +1.8
     - not measured
     - 3,512
     - 26.6%
     - 24,139
   * - ``power_1_2`` run 14, scan inputs buffered ahead of hold repair; clean run ``make_signoff_6``, SIGNOFF PASS (sign-off figures)
     - routed
     - 86.4 x 134.19
     - +17.4
     - 0
     - +4.4
     - not measured
     - 5,828
     - 50.3%
     - 26,770
   * - ``margins_1_2`` partition run 16, scan-input ECO on run 14; clean run ``make_signoff_8``, SIGNOFF PASS (sign-off figures)
     - ECO on the routed partition
     - 86.4 x 134.19
     - +17.4
     - 0
     - +5.5
     - not measured
     - 5,828
     - 50.3%
     - 26,770
   * - Release 1.3, reset repairs, gated registers timed in ``shift``, LVT port buffer on ``scan_in[7]``; clean run ``make_signoff_12``, SIGNOFF PASS (sign-off figures)
     - ECO on the routed partition
     - 86.4 x 134.19
     - +14.0
     - 0
     - +7.4
     - not measured
     - 5,837
     - 50.35%
     - 25,588
   * - Release 1.4, partition unchanged; clean run ``make_signoff_13``, SIGNOFF PASS (sign-off figures, equal to ``make_signoff_12``)
     - ECO on the routed partition
     - 86.4 x 134.19
     - +14.0
     - 0
     - +7.4
     - not measured
     - 5,837
     - 50.35%
     - 25,588

Records of runs that decided something are ``channel_place_1.rst`` and the ones after it.

Rows below are the top past placement, timed on its own flow's parasitics in ``func`` at SS (setup) and FF (hold), on propagated clocks.
The partitions are timed by their routed views.
Overflow is counted at global route and violations after detailed routing, and area counts the top's standard cells with taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Area (um2)
     - Cells
   * - ``rdp_top_cts_1``, stock tree
     - clock tree
     - -28.2
     - not measured
     - -37.3
     - not run
     - not run
     - not measured
     - not measured
   * - ``rdp_top_cts_1``, delayed leaves
     - global route
     - -137.7
     - -6,580.4
     - -3.8
     - 80
     - not run
     - 3,752
     - 26,206
   * - ``rdp_top_cts_1``, strip anchored
     - global route
     - -20.0
     - -29.5
     - -0.6
     - 158
     - not run
     - 3,752
     - 26,206
   * - ``rdp_top_route_1``, no repair at global route
     - routed, GDS
     - -15.4
     - -15.4
     - 0.0
     - 158
     - 0
     - 3,752
     - 26,206
   * - ``rdp_top_route_1``, repair at global route
     - routed, GDS
     - -2.6
     - -2.6
     - -0.9
     - 158
     - 0
     - 4,045
     - 29,633
   * - ``rdp_top_route_1``, last buffer sized
     - routed, GDS
     - +4.6
     - 0
     - -2.6
     - 118
     - 0
     - 3,813
     - 26,776
   * - ``rdp_top_route_1``, ECO
     - routed, GDS
     - +4.6
     - 0
     - +8.5
     - 118
     - 0
     - 3,842
     - 26,820
   * - ``rdp_top_route_1``, macro clock buffers, ECO
     - routed, GDS
     - +10.7
     - 0
     - +8.7
     - not measured
     - 0
     - 3,915
     - 28,163
   * - ``rdp_top_freeze_1``, die 403.2 x 165.2 um, sign-off FAIL on ir only
     - routed, ECO, 0 DRC
     - +12.2
     - 0
     - +8.4
     - not measured
     - 0
     - 4,088
     - 28,563
   * - ``rdp_top_route_2``, capture flops on ordinary leaves
     - routed, ECO, 0 DRC
     - +7.0
     - 0
     - +8.7
     - 120
     - 0
     - 4,126
     - 30,922
   * - ``rdp_top_route_2``, early leaves, hold buffers trimmed
     - routed, ECO, 0 DRC
     - +9.3
     - 0
     - +7.6
     - 69
     - 0
     - 4,188
     - 30,729
   * - ``rdp_top_route_2``, input tap, ECO setup margin 20 ps
     - routed, ECO, 0 DRC
     - +17.0
     - 0
     - +9.2
     - 128
     - 0
     - 4,181
     - 30,791
   * - ``rdp_top_route_3``, partition budgets from the top's delays, tap 25 ps before the output stage; clean run ``make_signoff_2``, SIGNOFF PASS
     - routed, ECO, 0 DRC
     - +16.2
     - 0
     - +6.9
     - 127
     - 0
     - 4,142
     - 30,726
   * - ``holdoff_eco_1`` run 1, release 1.1 ECO, new flops on existing clock leaves
     - ECO on the routed 1.0 top, 0 DRC
     - +13.2
     - 0
     - +6.9
     - not measured
     - 0
     - not kept
     - not kept
   * - ``holdoff_eco_1`` run 2, new flops on leaves of their own; clean run ``make_signoff_3``, SIGNOFF PASS for ``rdp_top-eco``
     - ECO on the routed 1.0 top, 0 DRC
     - +15.7
     - 0
     - +6.8
     - not measured
     - 0
     - 4,187
     - 31,082
   * - ``holdoff_eco_1`` run 3, patch wires a pitch apart
     - ECO on the routed 1.0 top, 0 DRC
     - +8.1
     - 0
     - +5.5
     - not measured
     - 0
     - 4,187
     - 31,084
   * - ``holdoff_eco_2`` run 4, partition clock feeds kept clear, router free
     - ECO on the routed 1.0 top, 0 DRC
     - +10.2
     - 0
     - +6.6
     - not measured
     - 0
     - 4,187
     - 31,082
   * - ``holdoff_eco_2`` run 5, untouched nets held while routing
     - ECO on the routed 1.0 top, 0 DRC
     - +15.3
     - 0
     - +6.7
     - not measured
     - 0
     - 4,187
     - 31,083
   * - ``holdoff_eco_2`` run 6, new leaf buffers beside their copies
     - ECO on the routed 1.0 top, 0 DRC
     - +15.6
     - 0
     - +6.5
     - not measured
     - 0
     - 4,187
     - 31,083
   * - ``holdoff_eco_2`` run 7, one new clock leaf per parent net
     - ECO on the routed 1.0 top, 0 DRC
     - +15.2
     - 0
     - +6.7
     - not measured
     - 0
     - 4,186
     - 31,077
   * - ``holdoff_eco_2`` run 8, held clock nets keep their spacing; clean run ``make_signoff_4``, SIGNOFF PASS for ``rdp_top-eco`` and flat timing met
     - ECO on the routed 1.0 top, 0 DRC
     - +14.0
     - 0
     - +6.8
     - not measured
     - 0
     - 4,186
     - 31,077
   * - ``power_1_2`` top run 9, ECO hold floor 18 ps; clean run ``make_signoff_6``, SIGNOFF PASS (sign-off figures)
     - ECO on the routed top, 0 DRC
     - +35.2
     - 0
     - +8.5
     - not measured
     - 0
     - 4,081
     - 28,841
   * - ``margins_1_2`` top run 12, run 9 with an ECO hold floor of 26 ps on the issue and fuse captures; clean run ``make_signoff_8``, SIGNOFF PASS (sign-off figures)
     - ECO on the routed top, 0 DRC
     - +31.7
     - 0
     - +8.9
     - not measured
     - 0
     - 4,083
     - 28,861
   * - Release 1.3, ECO floors from flat timing of the base layout; clean run ``make_signoff_11``, SIGNOFF PASS (sign-off figures), flat ``cmd-in`` setup +9.5 ps
     - ECO on the routed top, 0 DRC
     - +27.8
     - 0
     - +8.7
     - not measured
     - 0
     - 4,226
     - 30,622
   * - Release 1.3, capture buffer searched with its driver's threshold voltage; clean run ``make_signoff_12``, SIGNOFF PASS (sign-off figures), flat timing met with every margin
     - ECO on the routed top, 0 DRC
     - +30.5
     - 0
     - +8.7
     - not measured
     - 0
     - 4,227
     - 30,627
   * - Release 1.4, APB slave repair, top built again from RTL, no capture buffer needed; clean run ``make_signoff_13``, SIGNOFF PASS (sign-off figures), flat timing met with every margin
     - ECO on the routed top, 0 DRC
     - +38.3
     - 0
     - +9.7
     - not measured
     - 0
     - 4,031
     - 28,442

The records of these runs are ``rdp_top_cts_1.rst``, ``rdp_top_route_1.rst`` and ``rdp_top_route_2.rst``, ``channel_freeze_1.rst`` for the resize of both levels, ``channel_route_3.rst`` for the partition rebuilt in the closure, and ``rdp_top_ir_1.rst`` for the study of the top's drop, ``rdp_top_route_3.rst`` for the budgets, ``make_signoff_1.rst`` to ``make_signoff_4.rst`` for the four clean runs of ``make signoff``, ``release_1.rst`` and ``release_2.rst`` for the release bars, ``holdoff_eco_1.rst`` and ``holdoff_eco_2.rst`` for the functional ECO of release 1.1, ``power_1_2.rst`` for the clock gating and power recovery of release 1.2, with the power breakdown before and after, ``make_signoff_5.rst`` to ``make_signoff_9.rst`` for its clean runs of ``make signoff`` (the last a rebuild on a replaced machine), ``release_3.rst`` to ``release_5.rst`` for their release bars, ``latency_1_2.rst`` for its four-state bench runs, and ``margins_1_2.rst`` for the ECOs that closed its last hold margins, ``make_signoff_10.rst`` to ``make_signoff_12.rst`` for the clean runs of release 1.3, ``signoff_1_3.txt``, ``handoff_1_3.txt`` and ``release_6.txt`` for its sign-off, hand-off and release excerpts. ``make_signoff_13.rst`` is the clean run of release 1.4, with ``signoff_1_4.txt``, ``handoff_1_4.txt`` and ``release_7.txt`` for its sign-off, hand-off and release excerpts. The sign-off figures of ``rdp_top_freeze_1`` are those of the sign-off run (``rdp_top_signoff.txt``).
