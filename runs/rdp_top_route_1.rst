rdp_top_route_1: top routing, ECO, GDS and sign-off
===================================================

The top is routed on M2 to M7, with M8 and M9 left to the grid, and its GDS is merged with the partition's GDS (four instances of ``rdp_channel``) and the kit's cells.
You rebuild it with ``make route-top``, which runs global route, detailed route, fill, the final report and the merge, and then with ``make eco-top``, which repairs the last misses on extracted parasitics in the flow variant ``eco``.
Sign-off reads the layout of that variant (``make signoff-top``).
You judge a stage with ``make stage-report-top REPORT_STAGE=6_final`` (``REPORT_MODE=shift`` for the shift mode) and the clocks with ``make clock-top``.

Global route
------------

The flow's own repair at global route is off, because it times the flow's mode, in which ``scan_en`` is free at 0.833 ns.
The hook ``top_grt_post.tcl`` repairs setup with ``scan_en`` held at 0 and then hold, on global-route parasitics, and routes the changed nets again.

The global route of the final run left 118 tracks of overflow, with the tightest spot at (111.7, 34.2) um under ``u_channel_0``, filled to 107%:

::

    Total          3949225        569294           14.42%             4 /  2 / 118

Detailed routing cleared it, with no violation left.

Runs
----

Without the repair at global route, the routed top missed setup by 15.4 ps on ``scan_out[31]`` in ``func``.
The repair brought that to -2.6 ps, at the cost of 3,421 more hold buffers, most of them on shift paths whose hold looks shorter on global-route parasitics than on placement estimates.

The partition clock pins then sat 16 ps after the ordinary top registers, because whole buffers were added until the partitions were no more than half a buffer early.
The last buffer in front of each pin is now sized to land closest to them, which moved the partitions' registers from 410 ps to 398 ps at SS after the tree.
That met setup, and global route needed 1,565 hold buffers instead of 3,421.

One hold miss remained, ``scan_in[33]`` into the first flop of chain 33 (-2.6 ps at FF), which the global-route estimate had put at the 10 ps margin.
The ECO (``top_eco.tcl``) reads the extracted parasitics, repairs with margins of 5 ps for setup and 3 ps for hold, and routes the 1,865 nets whose cells changed or moved again:

::

    eco: before, setup 4.6 ps, hold -2.6 ps
    [INFO RSZ-0032] Inserted 44 hold buffers.
    eco: 1865 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - No repair at global route
     - Repair at global route
     - Last buffer sized
     - ECO
   * - Setup WNS, func SS (ps)
     - -15.4
     - -2.6
     - +4.6
     - +4.6
   * - Setup TNS, func SS (ps)
     - -15.4
     - -2.6
     - 0
     - 0
   * - Hold WNS, func FF (ps)
     - 0.0
     - -0.9
     - -2.6
     - +8.5
   * - Setup WNS, shift SS (ps)
     - +1,465.7
     - +1,466.3
     - not measured
     - +1,465.0
   * - Overflow at global route
     - 158
     - 158
     - 118
     - 118
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Cells, with taps
     - 26,206
     - 29,633
     - 26,776
     - 26,820
   * - Cell area (um2)
     - 3,752
     - 4,045
     - 3,813
     - 3,842

All figures are on the flow's extracted parasitics.
Sign-off's own timing of the second column passed setup (its ``scan_out[31]`` path met) and failed hold on ``scan_in[33]`` by 1.0 ps, in both modes.

Clock at the port registers
---------------------------

On extracted parasitics the output stage leads the partitions' registers by 38.4 ps at SS and by 10.4 ps at FF.

::

    clock report: hop setup at slow, 2096 paths, worst slack 406.9 ps, 0 failing
    clock report: hop hold at fast, 2096 paths, worst slack 33.7 ps, 0 failing
    clock report: issue setup at slow, 24 paths, worst slack 146.2 ps, 0 failing
    clock report: issue hold at fast, 24 paths, worst slack 61.5 ps, 0 failing

.. list-table:: Clock arrival in the ECO layout (ps)
   :header-rows: 1

   * - Registers
     - SS mean
     - SS spread
     - FF mean
     - FF spread
   * - Output stage, 2,096
     - 363.5
     - 9.3
     - 219.8
     - 11.6
   * - Issue capture, 32
     - 363.3
     - 7.3
     - 219.6
     - 9.1
   * - ``cmd_ready``, 8
     - 363.4
     - 2.4
     - 220.2
     - 3.6
   * - Partition registers, by the view
     - 401.8
     - 1.8
     - 230.2
     - 4.0
   * - APB slave, 80
     - 76.5
     - 1.1
     - 43.6
     - 0.9

The port registers of the top lie within 12 ps of each other at both corners.

Budget conflict on the partition scan outputs
---------------------------------------------

``scan_out[31:0]`` leave the partitions straight for the top pins, with no register in the top.
In ``func`` both levels budget them as ordinary ports: the partition may use 400 ps after its clock, and the top pin is given 40% of the period (333 ps).
That leaves 833 - 333 - 25 - 408 = 67 ps for about 300 um of band between ``u_channel_3`` and the west edge, and the early clock of the port registers takes another 38 ps.
The worst path uses 391.7 ps inside ``u_channel_3`` and seven repeaters across the band:

::

    u_channel_3/scan_out[7] (rdp_channel)        391.69   593.75
    rebuffer7090/Y (BUFx6f_ASAP7_75t_SL)          29.26   807.87
    scan_out[31] (out)                             4.42   812.29
    output external delay                      -333.20   796.85
    slack (VIOLATED)                                     -15.43

It meets now with 4.6 ps, but the budgets of the two levels do not add up for these pins.

Constraint fix
--------------

Sign-off's crossing search listed 20 partition scan inputs as asynchronous (``scan_in[29]`` to ``u_channel_3.scan_in[5]`` and 19 more), exactly the ports that the patterns ``scan_in[1?]`` and ``scan_in[2?]`` of the constraints matched.
The scan ports are now named one by one in ``rdp_top.sdc``, with the same budgets.

Sign-off
--------

The whole sign-off ran on the ECO layout.
Setup and hold passed in both modes at every corner, and so did power, IR drop, LVS, routing, crossings and the bench.

::

    PASS  slack        42 of 42 items passed, 461 s
    PASS  power        4 of 4 items passed, 856 s
    PASS  ir           2 of 2 items passed, 1030 s
    FAIL  clocks       14 of 16 items passed, 1747 s
            fail slew/func/TT: 90.613 ps (at most 60), u_error_log.write_data[11]$_DFFE_PP_/CLK; 22 of 5627 pins over
    FAIL  sdc          19 of 21 items passed, 1756 s

The 22 slow clock pins are the flops of the leaf on which both log macros' clock pins were hung, 31 um and 75 um from its driver.
The flow now drives each macro clock pin through a buffer of its own beside that leaf driver.
Rebuilt that way (the flow variant ``slew``), the layout reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off ECO layout
     - Rebuilt with macro clock buffers
   * - Worst register clock slew, TT (ps)
     - 89.0
     - 24.0
   * - Clock pins over 60 ps at TT
     - 22
     - 0
   * - Setup WNS, func SS (ps)
     - +4.6
     - +10.7
   * - Hold WNS, func FF (ps)
     - +8.5
     - +8.7
   * - Router violations
     - 0
     - 0
   * - Cells, with taps
     - 26,820
     - 28,163

These figures are the flow's, on its extracted parasitics, and sign-off has not yet been run on the rebuilt layout.
The rebuilt layout now stands in the variant ``eco`` that sign-off reads, and the signed-off one is kept beside it as ``eco_signed``.

The ``sdc`` check failed because the limits give the scan ports no budget in ``func``.
The plan gives them 40% of their chain's clock in every mode, so ``signoff/rdp_top.toml`` now states that for ``scan_in*`` and ``scan_out*``.

Not run or not met
------------------

- The flat timing across both levels has not been run. The partition is timed by its views of 15:32.
- The rebuilt layout with the macro clock buffers has not been signed off.
- The partition's results were rebuilt while the first sign-off ran, so its drc, lvs, power and ir checks could not find the partition's GDS. The ECO layout is merged with the partition's GDS of 16:25, which has the size of the one that the views were written from.
