Sajama-RDP integration
======================

``rdp_top`` is the read-data capture and check path of the HBM3E base die.
It takes read bursts from the TSV port on its north edge, repairs, checks and reorders them, and returns them to the PHY read-return port on its south edge at the programmed read latency.
It is built in ASAP7 for a core clock of 1.2 GHz, as four hardened channel partitions (``rdp_channel``, instances ``u_channel_0`` to ``u_channel_3``) above a band of top logic.
Its ports, registers and behaviour are specified in "Sajama-RDP interface", and this note gives what you need to place it on the base die.

Release 1.4
-----------

Release 1.4 repairs one fault of release 1.3 in the APB slave, and its views replace those of release 1.3.
An access to a core-side register that the master holds through an APB reset, after the slave had passed it to the core side, ends with ``apb_pslverr`` once the slave leaves reset, and its write has taken effect once or not at all.
In release 1.3 such an access was passed to the core side a second time, so its write acted twice.
Its outline, pins, pin order, power grid, bumps, clock gates, constraints and budgets are those of release 1.3, the partition is unchanged, and both levels are built again from RTL.

Release 1.3 repaired three reset faults of release 1.2 at the block's ports and timed every gated register in ``shift``.
Its outline, pins, pin order, power grid, bumps and clock gates are those of release 1.2.

- Every ``phy_*`` data and metadata output is zero in every cycle in which its ``phy_valid`` is low, also after a core reset reaches the output stage. In release 1.2 the release under way when ``phy_valid`` fell stayed on ``phy_data``, ``phy_poison``, ``phy_severity`` and ``phy_parity_error`` for up to three cycles.
- A read of ``RESET_STATUS`` that shows ``CORE_IN_RESET`` also shows ``CORE_RESET``. In release 1.2 the first such read could return 0x2.
- The APB slave completes no access while its APB reset holds it. In release 1.2 accesses to ``ID``, ``RESET_STATUS`` and unmapped addresses completed during the APB reset.
- The ``shift`` constraints hold the scan flops' own scan enables at 1 and leave the clock gates' test enables free, so the handed-off ``LEVEL_shift.sdc`` files time the gated registers and the paths from ``scan_en`` to the gates. A partition's ``scan_en`` has the budget of its ``scan_in`` pins in ``shift``, the top pin's 4 ns plus 1 ns of band.
- Both levels end in a scripted ECO on the routed layout. The partition's scan inputs under 8 ps of hold in ``shift`` have a delay cell as port buffer, and those under 20 ps of setup an LVT port buffer. The top's issue and fuse capture flops are buffered for hold against floors taken from flat timing of the layout, and the top's cells on the paths of partition pins near their budget are strengthened. The top is placed and routed against the views of the partition's layout before its ECO, and signed off against the views after it, which differ only in the arcs of four scan inputs.
- ``ID`` still reads 0x5244_5002.

Release 1.2 took power off release 1.1 with integrated clock gates (528 in each partition and 92 in the top), each enabled by exactly its registers' old load condition. Every gate's test enable is ``scan_en``, so every gated flop shifts in scan, and the 64 flops of the hold-off counts are on the top's chains.
The registers behind the top's seven gates whose enables come from the APB handshake also keep their load condition, so a four-state simulation behaves as with release 1.1 in the first cycles after a core reset.
The measured power is given in "Sajama-RDP" (estimates on the abstract SRAM models).

Release 1.1 differed from release 1.0 only in the top's register file: after a refused issue, ``cmd_ready`` of that pseudo-channel stays low for 256 cycles ("Sajama-RDP interface", section "Refusal hold-off"), ``PC_STATUS[31:24]`` shows that hold-off, and firmware must not write ``SID_LATENCY`` during a hold-off.
The history of the earlier releases is in "Sajama-RDP releases".

Deliverables
------------

``make handoff`` writes the views of both levels into ``build/handoff``, and ``LEVEL`` below stands for ``rdp_top`` or ``rdp_channel``.
You need the ``rdp_top`` files to place the block, and the ``rdp_channel`` files only if you analyse the partitions on their own or time the block flat.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rdp_top.gds``, ``rdp_channel.gds``
     - Layout of each level, the top's with the four partitions merged
   * - ``rdp_top.lef``, ``rdp_channel.lef``
     - Abstracts, with the top's M9 straps and the partition's M5 straps as supply pins
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views at each corner (SS is 0.63 V, 100 C)
   * - ``LEVEL.v``
     - Netlist without supply pins and without fill, tap and decap cells
   * - ``LEVEL.pg.v``
     - Netlist with supply pins, every cell kept
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics of sign-off
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode as plain commands with numbers, times in ps
   * - ``MANIFEST.txt``
     - Size and SHA-256 of every file

Sign-off extracts once, so the three SPEF files of a level are identical.
The delays in a Liberty view are written without the block's 5% derate, while its setup and hold checks include it, so apply your own derate to the arcs as you would for any cell.
The capacitance of each output pin is the block's own wire from its last driver to the pin, and the load axis of each output arc starts there, so your tool must add it to the load of the net, as OpenROAD does.
The top netlist instantiates ``rdp_channel``.
For a flat analysis, read the top's SPEF first and then the partition's under each of the four instances, because a read of the top's file rebuilds every net that crosses into a partition from the top's half alone.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

From a clean checkout, run ``make signoff`` and then ``make handoff``.
``make signoff`` builds both levels from the RTL to GDS and runs sign-off and the project's own checks on both.
``make handoff`` only reads the signed-off databases (``build/so/LEVEL`` and the flow's final GDS) and never starts a layout stage.
It writes ``MANIFEST.txt`` last, after every SDC file has been read back unchanged into a fresh session and the top's Liberty views have matched the top's own timing within 3 ps at every corner (``make handoff-check``).
A folder without a manifest is therefore incomplete.

You need the sign-off command ``signoff`` on the path, OpenROAD-flow-scripts in ``$FLOW_HOME`` with its ASAP7 platform, OpenROAD, Verilator and KLayout with its Python module.
The synthesis, layout, simulation and equivalence tools and their versions are listed in ``tools/README.rst``.

Outline and pins
----------------

The die is 403.164 x 165.24 um (66,619 um²) and is delivered in R0, with its origin at the lower-left corner.
From west to east it holds a 34 um column with the APB slave and the two error-log SRAMs, and then the four partitions of 87.48 x 135.27 um, all R0, on a pitch of 91.584 um with plain channels of 4.104 um between them.
A 3 um strip of TSV port buffers runs along the north edge, and a 24.3 um band of top logic runs along the south edge.
The block routes its signals on M2 to M7 and uses M8 and M9 for its supply mesh alone, which covers two thirds of each of those layers, with the bumps on M9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Spacing
   * - North
     - ``tsv_lane``, 556 above each partition
     - 2,224
     - M3 and M5, alternating
     - at least four tracks on each layer (0.144 um on M3, 0.192 um on M5)
   * - South
     - ``phy_*``, ``cmd_valid``, ``cmd_sid``, below each partition
     - 2,120
     - M3 and M5, alternating
     - as on the north edge
   * - South
     - ``cmd_ready``
     - 8
     - M7
     - four M7 tracks (about 0.25 um) east of the ``cmd_valid`` of its pseudo-channel
   * - South
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5
     - 0.96 um apart, in the channel between ``u_channel_1`` and ``u_channel_2``
   * - West
     - ``apb_*``, ``irq_error``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 160
     - M4
     - 0.192 um, upward from just above the band, below the error-log SRAMs
   * - East
     - ``fuse_request``, ``fuse_valid``, ``fuse_addr``, ``fuse_map``
     - 59
     - M4
     - 0.192 um, centred on the band

Each north and south signal pin stands straight over the partition pin that it feeds or reads.
Bit ``556c + k`` of ``tsv_lane`` is above pin ``tsv_lane[k]`` of ``u_channel_c``, and the south buses follow the same rule with their own widths, so the pin pattern repeats on the partition pitch.
Within each partition, pseudo-channel 0 uses the west half of the edge and pseudo-channel 1 the east half.
The west pins run in the order ``apb_clk``, ``apb_rst_n``, APB control, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, the APB response, ``irq_error``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, and the east pins in the order of the table.
Take the exact coordinates from ``rdp_top.lef``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func`` period
     - ``shift`` period
     - Domain
   * - ``core_clk``
     - south edge, M5, near the middle
     - 0.833 ns
     - 10 ns
     - partitions, output stage, issue capture, lane-map load, error log, scan chains 0 to 35
   * - ``apb_clk``
     - west edge, M4, first pin
     - 10 ns
     - 10 ns
     - APB slave and its side of the handshakes, ``irq_error``, scan chain 36

Uncertainty is 25 ps for setup and 8 ps for hold in both modes, with a derate of 5% early and late on every cell and net and of 10% on the SRAMs.
The two clocks are asynchronous.
Paths between them are bounded to one core period without clock latency and have no hold check, because the handshakes hold their data and synchronize the request.

``core_clk`` enters at the south edge and a trunk along the band feeds the clock pin of each partition and the leaves of the band.
The output-stage flops take early taps of the trunk, and the issue capture flops of each channel port hang on an input tap of their own, aimed 15 ps before the output-stage flops.
Each partition's clock pin is delayed until its registers come within 15 ps of the top's leaves.
The arrival therefore differs from one interface to the next.
The flat timing run counts every top budget from the mean arrival over the whole block, partitions included, while sign-off of the top alone takes the mean over the top's own registers, which sits earlier among the output-stage flops.
The handed-off SDC files (``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``) carry the reference register of each level in the current layout (section "Port budgets"), and "Sajama-RDP" reports its measured margins.

Port budgets
------------

The budgets of every top port and every partition port are given in ``doc/plan.rst``, section "Port budgets", and the handed-off SDC files carry them as input and output delays.
Each budget is counted from the mean clock arrival at the port registers of the level, so the block's clock insertion delay is not charged to your side.
In the plain SDC that reference is the clock pin of the register nearest the mean at all three corners, named with ``-reference_pin``.
The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input, the clocks included, and that every output drives 4 fF.

Power
-----

The block has one VDD and one VSS at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Straps
   * - Partition
     - M1, M2
     - rails along every row
   * - Partition
     - M5
     - straps on a pitch of 2.7 um, which are the partition's supply pins and also pick up the reorder SRAMs' M4 rails
   * - Top
     - M1, M2
     - rails along the top's rows
   * - Top
     - M5
     - 0.12 um on 10.8 um, over the band, strip and column only
   * - Top
     - M6
     - 0.288 um on 5.4 um, and over each partition a pair of 0.544 um straps across the middle of its supply pins
   * - Top
     - M7
     - 0.544 um on 5.4 um over the whole die
   * - Top
     - M8, M9
     - 2 um straps spaced 1 um, on a pitch of 6 um per pair, a third of each layer per rail, with the M9 straps as supply pins

Bumps
~~~~~

Each rail has 40 bumps of 16 um in four rows, on a square pitch of 40 um.
The VSS bumps are staggered from the VDD bumps by 20 um in both directions, so a VDD pad and its nearest VSS pad stand 28 um apart.
The bump map ``flow/rdp_top/bumps.toml`` is generated from the floorplan's grid by ``flow/scripts/top_bumps.tcl`` (``make bumps-top``) and is not part of ``build/handoff``, so take it from the same commit as the views.
It lists the feed points of each pad, every 3 um along each M9 strap of its rail under the pad, rather than the pad outlines, and the pad centres follow from the grid in that script.
Each bump carries a fortieth of its rail's current, about 36 uA for each mW of the block's power at 0.7 V, and the measured power is given in "Sajama-RDP".

IR drop
~~~~~~~

Static IR drop is limited to 3% per rail.
A cell in a partition sees the top's drop at the partition's M5 pins plus the partition's own, so the limit is shared as 0.5% (3.5 mV) for a partition and 2.5% (17.5 mV) for the top.
Sign-off feeds a partition over its whole M5 pins, and feeds the top at the bump feed points with each partition's load drawn at the middle of each of its supply pins.
It takes 0.401 ohm per square for M8 and M9, the value of M7, because the kit gives none for them, so check the top's drop again with your own values for those layers.

Power is measured by sign-off's ``power`` check on the activity of the bench run ``test=workload``, and IR drop by its ``ir`` check.
The figures of the current layout are given in "Sajama-RDP".

Reset and test
--------------

Both resets are active low, asserted asynchronously and released through a synchronizer in their own domain.
The synchronizer also brings the assertion to the logic at a clock edge, so the clock of that domain must run for a reset to take effect.
The constraints bound each reset pin to one core period and check no hold on it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - What it resets on its own
   * - ``core_rst_n``
     - south edge, M5, beside ``core_clk``
     - Every core-side register (every pseudo-channel disabled, ``cmd_ready`` low), the reorder buffers, the lane maps (back to 63 and unloaded), the error-log state and the counters. It sets ``RESET_STATUS.CORE_RESET``.
   * - ``apb_rst_n``
     - west edge, M4
     - The APB slave, ``RESET_STATUS``, ``irq_error`` and the APB side of the handshakes. Core-side traffic and registers continue untouched.

After a core reset, ``cmd_ready`` stays low for a quiet period of 128 cycles and until the map of its pseudo-channel is loaded.
``fuse_request`` rises again, so your fuse controller must present all eight maps after every core reset.
APB accesses to core-side registers during a core reset end with ``apb_pslverr``.
While an APB reset holds the APB slave, the slave answers no access.
An access held through the reset completes after it, unless the slave had already passed it to the core side when the reset arrived.
Such an access ends with ``apb_pslverr``, and its write has then taken effect once or not at all ("Sajama-RDP interface", section "Resets").

Scan
~~~~

Both levels have mux-scan chains with one clock domain per chain, and no chain crosses a level boundary.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 7, 8 to 15, 16 to 23, 24 to 31
     - ``u_channel_0`` to ``u_channel_3``, 8 each
     - ``core_clk``
   * - 32 to 35
     - top
     - ``core_clk``
   * - 36
     - top
     - ``apb_clk``

Chains are shifted with ``scan_mode`` and ``scan_en`` at 1 and both clocks at a period of 10 ns (100 MHz).
``scan_mode`` bypasses the reset synchronizers, so the tester drives every reset directly from ``core_rst_n`` and ``apb_rst_n``.
``scan_en`` selects shift, and the integrated clock gates take it on their test enable.
In functional operation both are held at 0.

Chain lengths are balanced within each level, and ``make check-scan`` reports them as it traces every chain in the final netlists.
The kit's scan flop ``SDFHx1`` has only an inverting output, so the polarity of a chain depends on its length and on the inverters that repair added, and ``make check-scan`` reports it for each chain.

SRAM models
-----------

The block uses two SRAMs of the kit that are abstract models, ``fakeregfile_64x64`` (eight per partition, 32 in all, for the reorder buffers) and ``fakeram_256x64`` (two in the west column, for the error log).
Every figure that depends on their insides is an estimate.

.. list-table::
   :header-rows: 1

   * - View
     - Basis
     - What rests on it
   * - Timing
     - The kit's Liberty, a typical view only, used at every corner with a derate of 10% early and late
     - Paths into and out of the SRAMs, among them the partition's read hop
   * - Power
     - The specification's 3 mW per reorder SRAM and 2 mW per error-log SRAM, added to run-time copies of the Liberty files whose placeholder internal power is removed
     - Power of each level, IR drop and bump current
   * - Layout
     - The kit's LEF (8.36 x 28 um and 16.72 x 42 um), with empty cells in the GDS
     - Partition outline and utilization. DRC and LVS do not see inside the SRAMs.

A real SRAM of another size or pin placement changes the partition floorplan, so the layout and the figures in this note would have to be rebuilt.

Known limits and firmware
-------------------------

The block cannot detect four cases, because the TSV word carries no sequence tag and group 8 (valid, severity and SID) has no parity.
Each of them can leave one read carrying another read's data without poison.

.. list-table::
   :header-rows: 1

   * - Limit
     - Case
   * - M1
     - A spurious burst, such as one whose SID lanes were corrupted, reaches the oldest waiting read of a SID at exactly that SID's ``SID_LATENCY`` and is taken as its data.
   * - M2
     - A spurious burst takes the oldest waiting read of a SID, which leaves poisoned as ``TIMING``. The genuine burst of that read then arrives and is taken by the next read of the SID, at exactly its ``SID_LATENCY``.
   * - M3
     - A core die returns a burst for a refused issue more than 255 cycles after that issue, later than any ``SID_LATENCY``, and the burst lands on a new read at exactly that read's ``SID_LATENCY``.
   * - H2
     - A burst of a refused issue lands on the read of an issue accepted in the four cycles after it, because firmware changed that SID's ``SID_LATENCY`` in between so that the arrival matches it.

Core dies must return a burst only for an accepted issue and never before its issue cycle.
Firmware has these duties:

- Program ``SID_LATENCY`` for every SID before any traffic, and again after every core reset. While a SID's latency is 0 (its reset value), every burst of that SID that arrives after its issue cycle is poisoned. Program each latency from 2 to RL - 8. Never write it while reads of that SID are in flight, nor between a refusal and the end of its hold-off, as case H2 requires.
- Program ``RL`` in ``PC_CFG`` between 12 and 68 while the pseudo-channel is disabled and drained, and read it back. A write at any other time leaves ``RL`` unchanged without an error, and ``PC_CFG`` also accepts values up to 127, which can cause refusals.
- Recover from a refusal without a reset. A refusal sets a bit of ``ERROR_STATUS[23:16]``, raises ``irq_error`` whatever ``IRQ_ENABLE`` holds, clears ``ENABLE`` of the pseudo-channel and holds its ``cmd_ready`` low for 256 cycles. Read the ``REFUSED`` record to find the illegal RL, wait until ``PC_STATUS`` shows the pseudo-channel drained and ``HOLD_OFF`` clear, write ``PC_CFG`` with ``ENABLE`` = 0 and a legal RL, read RL back, and then write ``ENABLE`` = 1 ("Sajama-RDP interface", section "Refusal hold-off").
- After every core reset, unless the core dies were reset too, keep ``ENABLE`` clear until 256 core cycles (214 ns) after ``RESET_STATUS.CORE_IN_RESET`` reads 0, because the hold-off does not last across a core reset.
- A SID whose burst never came returns no data until a core reset. When ``MISSING`` records go on together with ``LATE`` records of one SID, reset the core side.
