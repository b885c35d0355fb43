rdp_top_cts_1: top scan chains, clock tree and repair
=====================================================

The top is placed again on the routed partition's views (``build/rdp_channel/views``), with its own scan chains stitched after the first global placement.
The clock tree then follows the plan's trunk, in which the top's port registers are clocked ahead of the partitions' registers.
You rebuild it with ``make place-top`` and ``make cts-top``, and you read the clock arrivals of both levels with ``make clock-top REPORT_STAGE=4_cts`` (or ``5_1_grt``, ``6_final``).

Scan chains
-----------

Chains 32 to 36 are stitched by location after global placement, in strips of equal count from west to east.
Every link runs from QN to SI, so each chain inverts once a flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Tail
   * - 32
     - ``core_clk``
     - 1,384
     - ``g_channel[0].u_port.phy_data[160]``
   * - 33
     - ``core_clk``
     - 1,384
     - ``g_channel[1].u_port.issue_sid[1]``
   * - 34
     - ``core_clk``
     - 1,384
     - ``g_channel[2].u_port.phy_data[130]``
   * - 35
     - ``core_clk``
     - 1,385
     - ``g_channel[3].u_port.phy_data[306]``
   * - 36
     - ``apb_clk``
     - 84
     - ``u_core_reset_apb_sync.release_stage[1]``

The six asynchronous catch stages of the three reset synchronizers (``u_core_reset_sync``, ``u_apb_reset_sync`` and ``u_core_reset_apb_sync``, ``catch_stage[1:0]`` each) are ``DFFASRHQNx1`` flops.
ASAP7 has no scan flop with an asynchronous clear, so they stay plain flops and are on no chain.
The swap stops on them only after every other flop is swapped, and it fails if any other flop is left.

A chain never ends on a synchronizer's first stage (``*.meta`` or ``release_stage[0]``), because such a flop is moved away from the tail.
The 2,195 early-clocked flops (below) are taken last in each chain, so every chain crosses from the ordinary clock to the early one only once.
``scan_en`` is driven through a tree of 259 buffers to its 5,625 loads, with a largest fanout of 46 and 12 levels.

Clock tree
----------

The tree builder reads the partition's insertion delay from its view (181.6 to 230.3 ps at SS) and balances the partition clock pins against it.
It still left the partitions' registers 57 ps ahead of the top's registers at SS:

::

    clock tree: top registers at 413.4 ps, partition registers at 356.6 ps

That skew runs the wrong way for the 2,096-bit hop from edge 7 to edge 8, and the first repair spent 4,851 hold buffers, 1,846 of them on ``phy_data`` and 243 on the record capture.

Feeding the leaf buffers of the output stage from two levels higher up did not help.
The long wires to those higher nets ate the skipped levels, so the output stage arrived at 423 ps instead of 413 ps, and the leaves lost their balance among themselves (3,567 hold endpoints after the change).

The tree is now built as the tool gives it and then delayed where needed, in ``top_cts_post.tcl``:

- The early flops stay where the tree puts them. They are the top's 2,195 port registers: the output stage, the issue capture, ``cmd_ready`` and the repair-map capture.
- Each of the 77 other leaves gets one ``BUFx4`` in front of its driver.
- Each partition clock pin gets ``BUFx4`` buffers until its registers, by the view, come within half a buffer of the ordinary registers (three per pin), and the last one is sized to come closest (398 ps to 400 ps against 394 ps at SS).
- The log macros' clock pins hang on the nearest ordinary leaf (78.9 um and 34.7 um away), each through a buffer of its own beside the leaf driver, because the bare wire slowed the leaf's own clock pins (see ``rdp_top_route_1.rst``).

With two buffers on each ordinary leaf, the output stage led the partitions' registers by 85 ps at SS, and the TSV lanes, whose hold counts from the mean of the port registers, needed 4,858 hold buffers.
One buffer leaves a lead of 52 ps at SS and 19 ps at FF after the tree, and 1,725 hold buffers in all.

.. list-table:: Clock arrival at the port registers after global route (ps)
   :header-rows: 1

   * - Registers
     - SS mean
     - SS spread
     - FF mean
     - FF spread
   * - Output stage (``phy_*``), 2,096
     - 395.7
     - 11.4
     - 241.2
     - 15.8
   * - Issue capture (``cmd_*``), 32
     - 397.1
     - 7.8
     - 241.9
     - 13.8
   * - ``cmd_ready``, 8
     - 397.1
     - 4.2
     - 243.4
     - 8.4
   * - Partition registers, by the view
     - 419.8
     - 2.5
     - 240.0
     - 5.0
   * - APB slave (``apb_clk``), 80
     - 80.8
     - 1.7
     - 46.1
     - 1.8

The partition figures are the clock pin's arrival plus the view's own insertion delay, averaged over its smallest and largest value.
On global-route parasitics the output stage leads by 24.1 ps at SS and by nothing at FF (-1.2 ps), less than the 52 ps and 19 ps on placement estimates.
These figures are from the run before the last partition buffer was sized, and the routed figures are in ``rdp_top_route_1.rst``.
The hop still holds at FF without hold buffers:

::

    clock report: hop setup at slow, 2096 paths, worst slack 418.1 ps, 0 failing
    clock report: hop hold at fast, 2096 paths, worst slack 14.6 ps, 0 failing
    clock report: issue setup at slow, 24 paths, worst slack 118.9 ps, 0 failing
    clock report: issue hold at fast, 24 paths, worst slack 74.1 ps, 0 failing

Repair after the tree
---------------------

Setup is repaired with ``scan_en`` held at 0 and hold with it free, so that the shift paths are repaired too.
Hold repair left new buffers on the TSV lanes outside the north-strip group, and the legalizer moved 377 of them more than 20 um from their lanes, to the west end of the strip.
At global route that cost up to 137.7 ps of setup on the lanes into ``u_channel_0``:

::

    input1797/Y (BUFx2_ASAP7_75t_R)        104.42   913.20
    hold8352/Y (BUFx2_ASAP7_75t_R)         173.87  1087.07
    u_channel_0/tsv_lane[457] (rdp_channel)         1117.42
    slack (VIOLATED)                                -137.69

The hook now adds every buffer behind a TSV port buffer to the ``north_strip`` group and starts it beside its driver before legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Two delay buffers
     - One delay buffer
     - Anchored in the strip
   * - Hold buffers
     - 4,851
     - 4,858
     - 1,754
     - 1,754
   * - Buffers in the strip group
     - not counted
     - 3,399 added
     - 3,253
     - 3,253
   * - Setup WNS after the repair of the tree (ps)
     - -28.2
     - -77.2
     - -45.6
     - -45.6
   * - Setup WNS, func SS, global route (ps)
     - not run
     - not run
     - -137.7
     - -20.0
   * - Hold WNS, func FF, global route (ps)
     - not run
     - not run
     - -3.8
     - -0.6
   * - Overflow at global route
     - not run
     - not run
     - 80
     - 158

Open points
-----------

- At global route the worst setup paths are ``scan_out[31]`` (-20.0 ps) and ``cmd_ready[6]`` (-9.5 ps) in ``func``. ``scan_out[24:31]`` leave ``u_channel_3`` and cross about 300 um to the west edge, and the partitions are clocked 24 ps after the port registers that the port budgets count from.
- The lead of the output stage is measured on estimated parasitics against the partition's view. The flat timing across both levels is still to be run.
- The record capture, repair-map and error-log registers spread by up to 68 ps at SS, because leaves that hold both early and ordinary flops are clocked early.
