rdp_top_route_2: new grid, input tap for the issue capture flops, and flat timing met
=====================================================================================

The top was rebuilt on the views of ``channel_route_3`` with the grid of ``rdp_top_ir_1`` and then worked on for flat timing, which had missed setup on the ``cmd_*`` inputs by 16.1 ps in ``rdp_top_freeze_1``.
Each run below is ``make place-top route-top eco-top bumps-top`` (about 6 minutes) or ``make eco-top`` alone (2 minutes), judged by ``make stage-report-top`` on the ECO's layout and by flat timing of both levels on the flow's parasitics (OpenSTA, the top's constraints, ``func``).

The grid
--------

The denser M7 straps took no visible routing resource: global route ended with 69 to 128 tracks of overflow, against 118 in ``rdp_top_route_1``, and detailed routing with none.
The drop is judged by sign-off ``ir`` in the clean ``make signoff`` run.

The cmd inputs
--------------

Flat timing counts every port budget from the mean clock arrival of all port registers of the block, and the partitions' 2,224 TSV capture flops put it about 35 ps later at SS than the top's own reference, which sits among its 2,105 early output-stage flops.
The first idea was to move the 32 issue capture flops from the early taps to the ordinary ones, after the partitions' registers.
That made flat timing worse, because the top's own hold check still counts the inputs from the early reference: the late flops needed three or four hold buffers against it, each 41 ps at SS for 16.6 ps at FF.

.. code-block:: text

   Startpoint: cmd_valid[1] (input port clocked by core_clk)
   Endpoint: g_channel[0].u_port.issue_dropped[1]$_DFF_P_
     397.6 ^ u_channel_1/g_pc[1].u_pc.u_lane_repair.data[247]$_DFF_P_/CLK   (flat reference)
     937.6 v input external delay
    1020.9 v hold7580/Y (BUFx4_ASAP7_75t_R)
    1061.5 v hold7581/Y (BUFx4_ASAP7_75t_R)
    1162.9   data arrival time
    1136.7   data required time
     -26.3   slack (VIOLATED)

The same window analysis showed where the flops belong: against the early reference, with the 5% derates on both clock paths, a ``cmd_*`` bit meets the flop's setup in flat timing and its hold at the top with no hold buffer at all if the flop's clock arrives between about 220 ps and 335 ps at SS, before any leaf.
``top_cts_post.tcl`` now hangs each channel port's eight capture flops on a buffer of their own, fed from the tree node nearest 280 ps within 60 um, and ``top_eco.tcl`` removes or shrinks the hold buffers left on these inputs while their hold at FF stays above 8 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Capture flops
     - Top setup, func SS (ps)
     - Top hold, FF (ps)
     - Flat setup, func SS (ps)
     - Flat hold, FF (ps)
   * - ``rdp_top_freeze_1``
     - early leaves
     - +12.2
     - +8.4
     - -16.1
     - +8.6
   * - ordinary leaves
     - 395 ps
     - +7.0
     - +8.7
     - -26.3
     - +8.7
   * - early leaves, hold buffers trimmed to 12 ps
     - 380 ps
     - +9.3
     - +7.6
     - -22.4
     - +9.5
   * - early leaves, trimmed to 8 ps, last buffer shrunk
     - 380 ps
     - not measured
     - not measured
     - -12.9
     - +9.5
   * - input tap
     - 296 to 350 ps
     - +6.5
     - +9.2
     - +24.6
     - +9.2
   * - input tap, ECO setup margin 20 ps
     - 296 to 350 ps
     - +17.0
     - +9.2
     - +24.5
     - +9.2

With the input tap the worst top path moved to ``cmd_ready[4]``, whose SDFHx1 launch flop drives 14.5 fF at a 159 ps slew, and the ECO's setup margin, raised from 5 to 20 ps, sized it up.
In the last run the flat interfaces read, at func: TSV inputs +106.9 ps setup (SS) and +17.8 ps hold (FF), the hop from the partitions into the output stage +421 ps and +9.8 ps, the PHY outputs +70.1 ps and +39.4 ps, and the issue paths into the partitions +88.1 ps and +17.0 ps.
``shift`` meets with more than 1.5 ns of setup and the same hold figures.

What is not settled
-------------------

- The input tap's arrival depends on which tree node lies near each channel port, so the four groups landed at 296, 350, 299 and 335 ps for a target of 280 ps.
- The hold of the hop into the output stage fell from 21.8 ps to 9.8 ps at FF between runs, with the tree built anew each time.
- All figures here are on the flow's parasitics; sign-off's extraction and the flat check on it are in the clean ``make signoff`` run.
