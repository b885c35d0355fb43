rdp_top_place_1: top floorplan and placement
============================================

The top places the four ``rdp_channel`` partitions side by side in R0, with the error-log macros in a column at the west end, a band of top rows along the south edge and a strip of top rows along the north edge.
The partitions are placed from their abstract (``make abstract-channel``), which is cut from the partition's placed database with one corner per session.
You rebuild the placed top with ``make place-top`` and its slack by mode with ``make report-top`` (``REPORT_MODE=shift`` for the shift mode).

Floorplan
---------

The plan assumed partitions of about 88 x 134 um.
The partition was resized to 82.458 x 135.27 um after its own first placement, so the die became 383.886 x 165.24 um (2.3:1) instead of about 402 x 161 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - Die
     - 383.886 x 165.24
     - core inset by 1.08 (4 rows)
   * - West column
     - 34 x 135.27
     - two ``fakeram_256x64`` (MY, pins east) stacked down from the partition top, 15.2 um of rows beside them, APB and scan pins below them
   * - Partitions
     - 82.458 x 135.27, pitch 86.832
     - ``u_channel_0`` to ``u_channel_3`` from x = 37.584, y = 25.92
   * - Channels
     - 4.374
     - no rows, placement blockages
   * - Band
     - full width x 24.3
     - output stage, issue capture, clock entry, fuse pipe, record collection
   * - North strip
     - full width x 2.97
     - 2,224 TSV port buffers, fenced

The sizes follow from these rules:

- Partition origins lie on a 0.432 um grid in x and a 2.16 um grid in y, so the partition's sites, rows and M3 to M5 tracks coincide with the top's.
- The first partition starts after the 34 um column and the 2.3 um row halo (37.38 um, snapped to 37.584).
- The pitch is the partition width plus a 4 um channel, snapped up to 86.832 um.
- The row halo of 2.3 um is more than half a channel, so no rows are left in a channel, and the rows beside the log macros stay 15.2 um long (at least 14 um, so they get taps).
- Rows stand 0.54 um off the partitions' north and south edges. The band is 24.3 um of rows, and the strip is 2.97 um, of which 9 rows are used.

Every ``tsv_lane``, ``phy_*``, ``cmd_valid`` and ``cmd_sid`` die pin is placed at the x and on the layer of the partition pin that it feeds or reads (top bit c*w+b against bit b of ``u_channel_c``).
All 4,304 of them line up exactly.
``cmd_ready`` sits on M7 beside its ``cmd_valid``, ``core_clk`` and ``core_rst_n`` in the channel at the middle of the south edge, APB, interrupt and scan ports on the west edge on M4, and ``fuse_*`` on the east edge over the band.

The grid has M1 and M2 rails, M5 straps in the top rows, M6 and M7 straps over everything, and M8 and M9 for power only.
M6 joins the partitions' M5 power pins, and M5 straps over the log macros join their M4 rails.
M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um.
The check of the placed grid reads:

::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Supply bumps stand on the M9 straps, 40 um apart per rail, staggered between the rails, with three points each under a 16 um pad (``flow/rdp_top/bumps.toml``, written by ``make bumps-top``).

Runs
----

All figures are for placed layouts on ideal clocks, timed at SS with 5% OCV and 25 ps setup uncertainty, in the ``func`` mode (hold at FF).
The partition is timed by its abstract, so its figures are estimates.
Area counts the top's standard cells with taps, and utilization is over the top's rows (13,212 um2).

The first run with the narrow partition met setup by 41.2 ps, but global placement had put part of the error log into the north strip.
One net ran from an INVx1 in the band across ``u_channel_1`` to a buffer in the strip and broke the 320 ps slew limit.
To keep the strip for the TSV buffers, the ports are now buffered in a pre-placement hook and the 2,224 TSV buffers are fenced into the strip (an exclusive region).

The fenced run missed setup by 333 ps on the log RAMs' ``wd_in``.
The setup repair before detailed placement runs in a step that sets no dont-use list, so it had used HB1xp67 delay cells as repeaters:

::

    u_error_log.write_data[41]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    57.41
    rebuffer5919/Y (HB1xp67_ASAP7_75t_L)                            323.01
    ...
    u_log_bank_0.u_macro/wd_in[41] (fakeram_256x64)                1091.03
    slack (VIOLATED)                                               -333.03

With the dont-use list set in the hook, setup was met again, but four long nets from the band to the west column still broke the slew limit by up to 300 ps.
They only show once the cells are legalized, so repair_design now also runs after detailed placement, followed by a second legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Fenced
     - Fenced, repaired
   * - Setup WNS, func SS (ps)
     - +41.2
     - -333.0
     - +45.7
   * - Setup TNS (ps)
     - 0
     - -1,554.7
     - 0
   * - Hold WNS, func FF (ps)
     - +4.7
     - +4.7
     - +1.8
   * - Slew violations
     - 2
     - at least 4
     - 0
   * - Cells in the strip
     - TSV buffers and error-log logic
     - 2,224 TSV buffers
     - 2,224 TSV buffers
   * - Cells
     - 24,238
     - 24,451
     - 24,139
   * - Area (um2)
     - 3,383
     - 3,392
     - 3,512

The last column is the rebuild by ``make place-top`` from a fresh abstract of the partition.
Its worst path runs from ``u_error_log.g_fifo[1].u_fifo.level[0]`` through about 20 gates of the record arbiter into ``u_error_log.write_data[17]``, with 45.7 ps to spare.
The worst port path leaves ``u_core_regs.cmd_ready[6]`` through four BUFx6f repeaters for the pin ``cmd_ready[6]``, 209.8 ps against the 268 ps that the 540 ps output budget leaves.
The ``shift`` mode has 1,488 ps of setup slack at SS.

What was not run or not met
---------------------------

- In the flow's own mode scan_en is free and timed at 0.833 ns, and there the placed top reads a WNS of -744.1 ps, all on scan_en (the ``SE`` pins and the partitions' ``scan_en``). No sign-off mode has that case, so setup repair holds scan_en at 0.
- The partition figures come from a placed partition on ideal clocks. The top must be run again on the routed partition's views.
- The clock tree, hold repair, routing and IR drop were not run. Fast-corner hold is only 1.8 ps on ideal clocks, and the TSV lanes will need hold buffers in the strip, which the fence does not yet admit.
- The top has 24,139 cells, of which 2,081 are taps, against a limit of 28,000 before the clock tree and hold buffers.
- The ``cmd_ready`` flops are not placed at the south edge, because they stay in ``u_core_regs``.
