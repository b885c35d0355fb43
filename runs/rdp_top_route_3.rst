rdp_top_route_3: partition budgets set from the top's routed delays
====================================================================

The flat timing check, rewritten to split each boundary path at the partition pin, ran on the layouts of ``channel_route_3`` and ``rdp_top_route_2``.
Every path met, but the top used more of the path than the partition's budget allowed on most input groups, because those budgets (300 ps for every band input) assumed a top flop just south of the partition, while the configuration registers stand in the west column and the fuse pipe along the band:

.. code-block:: text

   flat func SS: budget cmd input 24/24 314.6 300.0 429.6 25.0 760.2 833.0 u_channel_3/cmd_valid[0]
   flat func SS: budget cfg_rl input 56/56 432.7 300.0 381.6 25.0 768.0 833.0 u_channel_2/cfg_rl[8]
   flat func SS: budget cfg_sid_latency input 128/128 423.7 300.0 487.0 25.0 799.1 833.0 u_channel_3/cfg_sid_latency[21]
   flat func SS: budget map_value input 216/216 456.4 300.0 384.2 25.0 702.3 833.0 u_channel_1/map_value[5]
   flat func SS: budget burst_open input 8/8 411.5 300.0 235.5 25.0 667.6 833.0 u_channel_3/burst_open[0]

(The columns are the top's part, the budget, the partition's part, the uncertainty, their sum and the period, in ps.)

Each group's budget now covers the top's part with a margin, and the partition takes the rest of the period.
For ``cfg_sid_latency`` and ``map_value`` the two worst parts came from different pins and together exceeded the 808 ps, so the partition had to get faster there: its latency subtraction (``expected_time``), a ripple of seven full adders at 487 ps, had been left slow because the 300 ps budget allowed it.
Synthesis and layout against a budget of 430 ps took it to 351 ps.

``channel_route_4`` (the partition against the new budgets) routed with no violation at +20.4 ps setup and +17.5 ps hold on the flow's parasitics, and ``rdp_top_route_3`` (the top on its views) at +18.4 ps and +9.5 ps after the ECO.
Flat timing of the two, on the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Top part before
     - Top part after
     - Partition part after
   * - ``tsv_lane``
     - 480, now 520
     - 486.0
     - 504.0
     - 220.0
   * - ``scan_in``
     - 550, now 585
     - 574.7
     - 583.3
     - 222.2
   * - ``cmd_*``
     - 300, now 350
     - 314.6
     - 342.8
     - 406.5
   * - ``cfg_rl``
     - 300, now 440
     - 432.7
     - 388.0
     - 317.7
   * - ``cfg_sid_latency``
     - 300, now 430
     - 423.7
     - 411.8
     - 351.0
   * - ``map_value``
     - 300, now 465
     - 456.4
     - 409.1
     - 286.4
   * - ``burst_open``
     - 300, now 450
     - 411.5
     - 417.2
     - 228.4

Every interface then met in both modes at both corners, the worst being ``cmd-in`` at +10.7 ps of setup (func SS) and ``internal`` at +9.5 ps of hold (FF).
The scan inputs are left with the least: 1.7 ps inside their budget and 32 ps within the period, because the chain heads of ``u_channel_3`` lie 330 um of band from the west scan pins.
These are the layouts that the clean ``make signoff`` run rebuilds and signs off.
