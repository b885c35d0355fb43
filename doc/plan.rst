Sajama-RDP plan
===============

Sajama-RDP is the read-data capture and check path of an HBM3E base die, built in ASAP7 for a core clock of 1.2 GHz.
Four hardened channel partitions (``rdp_channel``, instances ``u_channel_0`` to ``u_channel_3``) stand side by side between the TSV port on the north edge and a band of top logic (``rdp_top``) along the south edge.
The block holds 34 SRAMs and, as built, 103,069 cells at synthesis (21,845 per partition and 15,689 in the top) and 143,641 standard cells after layout (28,762 per partition and 28,593 in the top, taps and fill excluded), as measured in the clean run ``make_signoff_2``.
The first plan counted about 110,000 cells (24,000 per partition and 14,000 in the top) before synthesis, and the measured counts replace it, as section "Reorder depth" explains.
What is seen at the pins and registers is given in the specification "Sajama-RDP interface", and this plan does not repeat it.

Figures that rest on the abstract SRAM models (``fakeregfile_64x64`` and ``fakeram_256x64``) are estimates and are marked as such.
You will find the measured results in the README and in ``runs/``, and each figure below that is still to be measured names the run that measures it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Routing layers
     - Cells
     - SRAMs
   * - Partition
     - ``rdp_channel``
     - 4, all R0
     - M1 to M5, power included
     - 21,845 at synthesis, 28,762 placed
     - 8 ``fakeregfile_64x64``
   * - Top
     - ``rdp_top``
     - 1
     - M1 to M7 for signals, M8 and M9 for power only
     - 15,689 at synthesis, 28,593 placed
     - 2 ``fakeram_256x64``

Latency
-------

A burst whose slot is at the head and due for release must reach the south pins within 8 cycles of reaching the north pins.
The burst path therefore has exactly eight registers, counted from the TSV capture flop in the partition to the PHY launch flop in the top.
For a burst that reaches the TSV pins in cycle *a*, edge *k* is the clock edge that ends cycle *a* + *k* - 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - TSV capture, no logic ahead of it
     - partition, north rows
   * - 2
     - lane repair
     - partition, north rows
   * - 3
     - parity, merge, SID-queue lookup and claim, write register
     - partition, beside the macro pins
   * - 4
     - macro write, slot marked filled
     - reorder macro
   * - 5
     - release decision registered, macro read launched
     - partition, beside the macro pins
   * - 6
     - read data captured
     - partition, beside the macro pins
   * - 7
     - partition output register
     - partition, south rows
   * - 8
     - PHY launch flop, no logic behind it
     - top, south edge of the band

The release of a slot is fixed to its due cycle *d* = *c* + RL, where *c* is the issue cycle at the pins.
Its edge 8 ends cycle *d* - 1 and its decision (edge 5) ends cycle *d* - 4.
A burst that arrives in cycle *d* - 8 is written at the edge that ends *d* - 5 and is seen as filled by the decision one edge later, so it leaves in cycle *d*, exactly 8 cycles after it arrived.
An earlier burst waits in its slot, and a later one cannot leave with its data.
This is why RL must cover the slowest core die plus these 8 cycles.
The outcomes of bursts that arrive in cycles *d* - 7 and later are defined in "Sajama-RDP interface", section "Read issue and release".

The issue path has two registers.
The top captures ``cmd_valid`` and ``cmd_sid`` at its south edge at the edge that ends cycle *c*, and the partition sees them one cycle later on its own pins.
The partition allocates the slot and appends it to its SID queue at the edge that ends cycle *c* + 1.

The crossing of the partition height uses one station (edge 7) on the way out.
If you add a register anywhere on the burst path, you must remove another.
A bypass from the write register to the read capture would save a cycle and is left to the RTL.
The macro read at edge 5 is launched for the oldest allocated slot, whose address is known before the decision.

The hops that set the stages are estimated at SS as follows (cell figures from the kit's SS tables at moderate slew and load).

.. list-table::
   :header-rows: 1

   * - Hop
     - Content
     - Used (ps)
     - Left of 808 ps (ps)
   * - edge 5 to 6
     - macro read access 218 ps (estimate), wire to the capture flop, setup 25 ps
     - about 265
     - about 540
   * - edge 6 to 7
     - clock to output 90 ps, zeroing of missing releases, about 120 um of buffered wire to the south rows, setup 25 ps
     - about 350
     - about 460
   * - edge 7 to 8
     - see "Port budgets" below
     - about 205
     - about 600

The usable cycle is 808 ps, which is the period of 833 ps less 25 ps of setup uncertainty.

Legal read latency
------------------

A slot is allocated at the edge that ends cycle *c* + 1 and is free again at edge 6 of its release, which ends cycle *d* - 3.
It is therefore held for RL - 4 cycles.
At one issue per cycle, at most RL - 4 slots are held at once, so ``ROB_DEPTH`` slots cover every RL up to ``ROB_DEPTH`` + 4 without refusing an issue.
At the planned depth of 64 the largest legal RL is 68.

The lowest legal RL is 12.
It leaves a core-die latency of at least 4 cycles (RL - 8) ahead of the 8-cycle burst path, and it is the lowest value that ``PC_CFG`` accepts.

After a core reset, ``cmd_ready`` stays low for a quiet period of 128 cycles.
A read issued before the reset is due within RL cycles of its issue, so its burst has arrived, or is no longer expected, once RL cycles have passed after the reset.
The 128 cycles cover the largest legal RL of 68 and also the largest value that ``PC_CFG`` can hold (127).

Port budgets
------------

Sign-off counts every port budget from the mean clock arrival at the port registers of the level, so clock insertion delay is not charged to a budget.
Minimum delays are 0 ps at the top pins.
Drivers and loads of the top ports are given in "Sajama-RDP interface", section "Port drivers and loads".

.. list-table:: Top port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Edge
     - Max delay
     - Left inside (ps)
     - Used inside
   * - ``tsv_lane``
     - north
     - input 415 ps
     - 393
     - north-strip buffer and wire to the partition, then the partition capture
   * - ``cmd_valid``, ``cmd_sid``
     - south
     - input 540 ps
     - 268
     - port buffer and capture flop at the south edge
   * - ``phy_*``, ``cmd_ready``
     - south
     - output 540 ps
     - 268
     - launch flop at the south edge and port buffer
   * - ``fuse_*``
     - east
     - 40% of 0.833 ns (333 ps)
     - 475
     - port buffer and flops at the east end of the band
   * - ``apb_*``
     - west
     - 40% of 10 ns
     - 5,975
     - APB slave in the west column
   * - ``irq_error``
     - west
     - output 45% of 10 ns
     - 5,475
     - synchronizer output flop in the west column
   * - ``scan_*``
     - west
     - 40% of the period of the chain's clock
     -
     -

"Left inside" is the period less the budget and the 25 ps of setup uncertainty.
The south-edge budgets of 540 ps are 65% of the period, set by the serializers' capture window and the route to the DQ edge, so only 268 ps remain for a clock-to-output and a buffer.
For that reason the PHY outputs launch from flops at the south edge with no logic behind them, and the issue tags are captured there before they go to a partition.

The partition budgets are the project's own.
Each is the top's delay to or from the pin as routed, with a margin, so that the two levels add up across every boundary path.
A pin driven by a top flop in the band gets that flop's clock-to-output and wire, a pin driven from the west column or from the fuse pipe gets its long wire, and a scan or TSV pin, which passes the band to a top pin without a register, gets the top pin's budget plus the band.

.. list-table:: Partition port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Max
     - Min
     - Driven or read by
   * - ``tsv_lane`` (north)
     - input 520 ps
     - 10 ps
     - the top pin's 415 ps, the north-strip buffer and up to 30 ps by which the top's reference leads the partition's
   * - ``scan_in`` (south)
     - input 585 ps
     - 30 ps
     - the top pin's 333 ps and up to 320 um of band from the west edge
   * - ``cmd_*`` (south)
     - input 350 ps
     - 30 ps
     - the issue capture flops in the band
   * - ``rst_n``, ``scan_en`` (south)
     - input 300 ps
     - 30 ps
     - the core reset synchronizer, and the scan enable tree (held constant in both modes)
   * - ``map_valid``, ``map_sel`` (south)
     - input 340 ps
     - 30 ps
     - the fuse pipe in the band
   * - ``map_value`` (south)
     - input 465 ps
     - 30 ps
     - the fuse pipe, up to 300 um east of the partition
   * - ``cfg_rl`` (south)
     - input 440 ps
     - 30 ps
     - the configuration registers in the west column
   * - ``cfg_sid_latency`` (south)
     - input 430 ps
     - 30 ps
     - the configuration registers in the west column
   * - ``burst_open`` (south)
     - input 450 ps
     - 30 ps
     - the register block in the west column
   * - ``phy_*``, ``busy``, ``burst_dropped``, ``rec_*`` (south)
     - output 400 ps
     - 0 ps
     - top flops in the band
   * - ``scan_out`` (south)
     - output 550 ps
     - 0 ps
     - the top pin's 333 ps and up to 320 um of band to the west edge

In ``shift``, every port of both levels has 40% of the 10 ns period, except that a partition's ``tsv_lane``, ``scan_in``, ``scan_en`` and ``scan_out`` have the top pin's 4 ns plus 1 ns of band.

Budget sums
~~~~~~~~~~~

``make flat-timing`` splits each boundary path at the partition pin, counts both parts from the partition's reference (the mean clock arrival at its registers), and checks that the top's part stays within the partition's budget and that the two parts and the 25 ps of setup uncertainty stay within the period.
The worst pin of each group at SS in ``func`` (clean run ``make_signoff_2``, on sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
     - Top part (ps)
     - Partition part (ps)
     - Sum with uncertainty (ps)
     - Left of 833 ps
   * - ``tsv_lane``
     - input 520 ps
     - 487.2
     - 218.8
     - 721.2
     - 111.8
   * - ``scan_in``
     - input 585 ps
     - 575.5
     - 218.3
     - 796.2
     - 36.8
   * - ``cmd_*``
     - input 350 ps
     - 229.6
     - 403.0
     - 644.8
     - 188.2
   * - ``cfg_rl``
     - input 440 ps
     - 388.7
     - 313.8
     - 701.5
     - 131.5
   * - ``cfg_sid_latency``
     - input 430 ps
     - 397.6
     - 348.3
     - 726.5
     - 106.5
   * - ``map_value``
     - input 465 ps
     - 385.4
     - 281.6
     - 661.5
     - 171.5
   * - ``map_valid``
     - input 340 ps
     - 283.7
     - 358.3
     - 654.4
     - 178.6
   * - ``map_sel``
     - input 340 ps
     - 252.0
     - 367.2
     - 644.2
     - 188.8
   * - ``rst_n``
     - input 300 ps
     - 183.7
     - 410.3
     - 608.5
     - 224.5
   * - ``burst_open``
     - input 450 ps
     - 322.3
     - 228.1
     - 554.6
     - 278.4
   * - ``phy_*``
     - output 400 ps
     - 312.9
     - 270.2
     - 539.8
     - 293.2
   * - ``busy``
     - output 400 ps
     - 176.1
     - 207.2
     - 404.0
     - 429.0
   * - ``burst_dropped``
     - output 400 ps
     - 198.3
     - 228.5
     - 409.1
     - 423.9
   * - ``rec_*``
     - output 400 ps
     - 205.4
     - 239.5
     - 441.7
     - 391.3
   * - ``scan_out``
     - output 550 ps
     - 506.7
     - 244.5
     - 733.4
     - 99.6

The scan inputs are the tightest: the chain heads of ``u_channel_3`` stand 330 um of band east of the west scan pins, their top part is 9.5 ps inside its budget and their sum leaves 36.8 ps.
At FF every top part is at least 65.8 ps inside its budget.

TSV capture
~~~~~~~~~~~

Of the 520 ps at the partition pin, 415 ps are the external budget at the top pin, about 75 ps are given to the north-strip buffer (about 40 ps at SS for a ``BUFx4`` class buffer) and its 3 um of wire into the partition, and 30 ps cover the lead of the top's reference over the partition's.
Inside the partition, 833 - 520 - 25 = 288 ps remain for the wire into the north rows and the setup of the capture flop, which take about 35 ps.
The partition can therefore spend about 40 ps on a hold buffer per lane and still keep over 200 ps.

For hold, the top delivers at least 10 ps at the partition pin, because its strip buffer alone takes about 20 ps at FF.
The capture flop needs about 15 ps of hold at FF plus 8 ps of uncertainty, so the partition adds the rest in its north rows.
The hold buffers in the north strip are kept for what the flat run at FF finds beyond that.

PHY hop from edge 7 to edge 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition has 833 - 400 - 25 = 408 ps from its clock to its south pins.
Its output register takes about 90 ps clock to output at SS and about 10 ps of wire to the pin, so about 300 ps are left.
The top has the 400 ps from the pin to its output-stage flop for about 30 ps of wire into the band, 25 ps of setup and the early clock of the output stage (below).
Flat, the hop uses about 90 + 10 + 30 + 25 = 155 ps plus the early tap, against 808 ps.

Hold is the limit of this hop, not setup.
At FF the register gives about 40 ps clock to output against about 15 ps of hold and 8 ps of uncertainty, and the 5% derate on the clock paths that the partition tree and the band leaves do not share takes most of the rest.
The output-stage flops therefore take early taps of the trunk, ahead of the partitions' output registers, which moves margin from setup (about 600 ps) to hold (a few tens of ps) on all 2,096 bits without hold buffers.
A tap about 50 ps early at SS is planned (estimate).
The port budget of the ``phy_*`` pins is not affected, because it is counted from the mean arrival at the output-stage flops.
The clock tree run measures the taps, and the flat timing run gives the skew and the hold slack of these paths.

Issue path
~~~~~~~~~~

The issue capture flops at the south edge drive the partition's ``cmd_*`` pins with 350 ps, which cover about 90 ps clock to output, up to 30 um of wire, the hold buffers and the 100 ps or so by which the input tap leads the partition's registers.
Their minimum of 30 ps comes from a clock to output of about 40 ps at FF.
The partition registers that take these pins are clocked later than the capture flops, so these paths get hold buffers in the band.

Floorplan
---------

.. list-table:: First cut of the outline
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - Die
     - about 402 x 161
     -
   * - North strip
     - full width x 3
     - 2,224 TSV port buffers and their hold buffers
   * - Partition
     - about 88 x 134, 4 instances, channels of 4 um
     - 8 reorder macros, pseudo-channel 0 in the west half and 1 in the east half
   * - Band
     - full width x 24
     - output stage and port buffers, issue capture, clock root and trunk, fuse distribution, record collection
   * - West column
     - 34 x 134
     - APB slave, crossings, register file, error log and its 2 macros

The width is 34 um of west column, a 4 um channel, four partitions of 88 um and three channels of 4 um, which gives 402 um.
The height is the 3 um strip, 134 um of partition and the 24 um band, which gives 161 um and an aspect ratio of 2.5.
Channels between partitions are plain, with no cells, and must stay at most 12 um wide.

The partition size comes from its utilization target of 52%, counted as standard cells (taps, clock and repair cells included, fill and decap excluded) plus macros over the core area.
The estimate of 24,000 cells is about 3,550 um² in the scan netlist, and 20% is allowed for growth from the scan netlist to the routed database, which gives about 4,260 um².
The eight reorder macros add 8 x 8.36 x 28 = 1,873 um² (estimate), and (4,260 + 1,873) / 0.52 = 11,790 um², or 88 x 134 um.
This first cut is resized at RTL freeze from the measured area, when the outline joins the limits.
The first synthesis gives the cell counts and the placement run gives the utilization, both in ``runs/``.

In each half of a partition the four reorder macros stand in a column along the outer edge (MY in the west half, R0 in the east half), so their pins on M4 face inward.
Their column is 4 x 28 = 112 um high (estimate), which leaves the rest of the 134 um for the north and south rows.
Room is left beside the macro pins for about five hold buffers per input.
Rows beside a macro must be at least 14 um long, or the floorplan script taps them, so that every cell lies within the kit's tap distance.
The error-log macros (16.72 x 42 um, estimate) stand in the west column as MY with their pins facing east.
The column of 34 um leaves 34 - 16.72 = 17.3 um beside them, which keeps 14 um of rows after the halo.

The band is sized for routing more than for cells.
About 6,400 of the top's 14,000 cells belong to the ports (2,224 TSV buffers, 2,096 output flops and 2,096 output buffers), and the band's 24 um (88 rows) also carry the 628 south pins of every partition, the clock trunk and the fuse and record wiring.

Pins
~~~~

All partition signal pins are on the north and south edges, on M3 and M5, which are vertical in ASAP7.
One pin placement serves every position, because no pin is on an edge that faces a neighbour.
Pins are placed on every fourth track, 0.144 um apart on M3 and 0.192 um apart on M5 (track pitches of 0.036 and 0.048 um), to leave access tracks beside each pin.
Die pins on the north edge stand straight above the partition pins that they feed.
East and west pins use the horizontal M4 at 0.192 um.

.. list-table:: Pins against track capacity
   :header-rows: 1

   * - Edge
     - Length (um)
     - Pins
     - Slots on M3
     - Slots on M5
     - Used
   * - partition north
     - 88
     - 556
     - 611
     - 458
     - 52%
   * - partition south
     - 88
     - 749
     - 611
     - 458
     - 70%
   * - die north, above each partition
     - 88
     - 556
     - 611
     - 458
     - 52%
   * - die south
     - 402
     - 2,130
     - 2,791
     - 2,093
     - 44%
   * - die east
     - 161
     - 59
     - 838 on M4
     -
     - 7%
   * - die west
     - 161
     - 160
     - 838 on M4
     -
     - 19%

The partition's south edge is the densest, with 628 outputs, 120 inputs and ``core_clk``.
Its M5 power straps, a pair every 2.7 um, take about an eighth of the M5 slots, and the pins keep to the rest (``make check-floorplan``).
The 1,080 bits that cross a partition's height (2 x 278 in and 2 x 262 out) take about a quarter of the 4,277 vertical tracks of M3 and M5 over 88 um, and they use M5 where they pass the macros.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Domain
   * - ``core_clk``
     - south edge, middle
     - 0.833 ns
     - 10 ns
     - partitions, output stage, issue capture, repair-map load, error log
   * - ``apb_clk``
     - west edge
     - 10 ns
     - 10 ns
     - APB slave and its side of the handshakes, ``irq_error``

Uncertainty is 25 ps for setup and 8 ps for hold in both modes, with a 5% derate early and late.
In ``shift``, ``scan_mode`` and ``scan_en`` are both 1.
The ``shift`` constraints hold ``scan_en`` at 1 on the scan flops' own enables rather than at the port, because a clock gate whose test enable is a constant 1 passes no clock edge in the timer, and the gated registers would go untimed.
The two clocks are asynchronous.
Paths between them are bounded to one core period so that the held data of the handshakes is stable when the synchronized request arrives, and they have no hold relation.

``core_clk`` enters at the middle of the south edge and a trunk along the band feeds each partition's clock pin, at the middle of its south edge, and the band's leaf clusters.
The output-stage flops take early taps of the trunk, as derived above.
Every other leaf of the top gets one delay buffer, each clock gate of the top gets delay buffers in front of its clock pin until its registers come within 10 ps of those leaves, and each partition's clock pin is delayed until the partition's registers come within half a buffer of those leaves.

The issue capture flops take an input tap of their own.
An input's budget is counted from a reference arrival, and with 5% derates on both clock paths the reference is late by about 20 ps in a setup check at SS and early by about 10 ps in a hold check at FF.
Against the top's reference, which sits among the early output-stage flops, a ``cmd_*`` bit with its port buffer is valid at a capture flop whose SS clock arrives between about 220 ps and 335 ps, with no hold buffer.
Flat timing counts the same budget from the mean of all registers of the block, the partitions' registers included, which is about 30 ps later than the output-stage flops at SS (414.1 ps against 384.6 ps in ``make_signoff_4``).
A capture flop loses one ps of flat setup for each ps by which it leads that mean, and gains it in hold, where the ``cmd_*`` inputs had 68 ps at FF.
In release 1.1 the capture flops sat 8 ps before the output-stage flops and kept +0.71 ps of flat setup, and a register chosen as reference a tenth of a ps away from another moved that margin by half a ps.
Moving the capture clock alone cannot give both checks a margin: each ps of later capture adds a ps of flat setup and takes a ps of the top's own hold on the same inputs, which its hold repair then buys back with buffers on the inputs.
With the gated partitions the two references also scale apart between the corners, because nearly half of each partition's registers now sit behind a clock gate, so the flat reference at SS lies later against the top's capture flops than at FF.
Eight layouts tried to open the window (``runs/power_1_2.rst``, top runs 4 to 11 and one with the ungated top of release 1.1).
With the capture flops 15 ps after the output stage, the top missed its own hold on the ``cmd_*`` inputs by 17 ps.
With the partitions delayed to the mean of all the top's registers and the capture flops 5 ps before the output stage, flat setup missed by 23.1 ps while flat hold kept 10.1 ps, and the top kept only +0.4 ps of setup.
With the aim of release 1.1, 25 ps before the output stage, flat setup missed by 39.8 ps with 90.8 ps of flat hold, and the ungated top missed it by 23.8 ps.
The aim of release 1.1 then put the gated top's capture flops 42.9 ps before the mean of its port registers at SS, over sign-off's 41.65 ps port-skew window, so release 1.2 aims them 15 ps before the output-stage mean, inside the window and with the top's own hold on the ``cmd_*`` inputs kept.
The tree step buffers these inputs for hold on placement estimates, and routing adds delay of its own, so the top's ECO removes hold buffers next to the ports, or makes the last one smaller, while each input keeps a floor of hold at FF in the top's own timing.
At FF the flat reference, a partition's TSV capture flop, is derated early through the top's trunk and the partition's tree and the capture flop late through the top's tree, and OpenSTA gives no reconvergence credit against a reference pin, so flat timing reads each issue and fuse capture 16 to 20 ps less hold than the top's own timing does (``runs/margins_1_2.rst``).
The difference depends on the layout, because the ECO's own reference is a top register chosen before the parasitics are read, and a fixed floor set on one layout refused every buffer on channel 2 of the next (``runs/make_signoff_10.rst``).
Flat timing of the base layout in ``func`` therefore runs before the ECO, and the ECO turns the flat margins into its own floors from the gap between the two references: the early arrival at FF for hold and the late arrival at SS for setup.
It keeps 1.5 ps of hold and 6 ps of setup over the flat margins, because flat timing after the ECO read up to 1 ps less hold and 5 ps less setup than the base extraction foresaw, and on the layouts of ``make_signoff_10`` to ``make_signoff_12`` that gave a hold floor of 26.5 ps and a setup floor of 9.5 ps in the top's own timing.
A buffer adds 7 to 12 ps of hold at FF for 12 to 20 ps of setup at SS, too coarse for a capture window of about 26 ps, so a capture flop under the hold floor tries each of three buffers, or none, with its own driver in each threshold voltage, and keeps the choice that meets both floors with the most hold, up to two rounds.
The floor acts per capture flop because the flops with the least flat hold (channels 0, 2 and 3, from +1.3 ps) had 40 to 60 ps of flat setup, while those with the least flat setup (channel 1, +19.4 ps) had 10 ps of flat hold, so a floor on the inputs alone traded one against the other in top runs 9 to 11.
The eight capture flops of each channel port hang on a buffer of their own, placed at their middle and fed from the tree node within 60 um that, with the best of nine buffer sizes, brings them closest to that aim, as timed after the tree is built.
The nodes' arrivals lie up to 20 ps apart, so the node and the size are chosen together, and nodes behind a clock gate are never taps.
The clock arrival at every interface's registers, and the reference of each run, are in "Clock arrivals" below.

Inside a partition the macro clock pins hang on the register tree, not on a tree of their own.
Port registers of each level must stay within the sign-off port-skew window of each other.
``apb_clk`` is built as a small tree inside the west column.

Clock arrivals
~~~~~~~~~~~~~~

Mean ``core_clk`` arrival at the registers of each interface in the clean run ``make_signoff_2``, on sign-off's parasitics, each register taken midway between its early and late arrival:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - TSV capture flops in the partitions
     - 415.0
     - 238.8
   * - Issue capture flops (input tap)
     - 376.6
     - 235.3
   * - Output-stage flops
     - 384.1
     - 239.0
   * - Fuse flops
     - 382.6
     - 239.3
   * - Partition port registers (outputs)
     - 419.2
     - 242.2
   * - Flat reference (mean over all registers)
     - 414.0
     - 241.8

Flat timing counts every top budget from a register nearest the flat mean, and sign-off of the top from the mean of the top's own registers, which sits among the output-stage flops.

Power grid
----------

The partition grid has M1 and M2 rails and M5 straps on a pitch of 2.7 um, and the M5 straps are its power pins.
The reorder macros' M4 rails are joined by the M5 straps laid over them.
The top adds M5 straps over its own rows, M6 straps over the whole die (over each partition in a grid of its own, below), M7 straps on a pitch of 5.4 um, and a mesh of M8 and M9 that carries power only and is fed from bumps on M9.

Static IR drop must stay within 3% per rail.
A cell inside a partition sees the drop of the top grid at the partition's M5 straps plus the drop of the partition grid below them, so the limit is shared out between the levels as 0.5% (3.5 mV) for a partition and 2.5% (17.5 mV) for the top.
Sign-off feeds a partition over its whole M5 pins, and feeds the top at its bumps with each partition's load drawn at the middle of each of its supply pins.

Bumps
~~~~~

Each rail has a 16 um bump on a square pitch of 40 um, and the rails are staggered by 20 um in both directions, so a VDD bump and a VSS bump stand 28 um apart.
The die holds 40 bumps per rail in four rows.
``flow/scripts/top_bumps.tcl`` writes the bump map (``flow/rdp_top/bumps.toml``) from the floorplan's grid, with feed points every 3 um along each strap of the rail under each pad.
At the sign-off power of about 0.2 W (0.28 A per rail at 0.7 V), each bump carries about 7 mA.

The bump pitch follows from the top's share.
On a mesh fed at bumps on a square pitch *p*, the drop grows with the power density times *p*².
The reference point is an ASAP7 grid with M8 and M9 straps of 1.6 um, which dropped 1.3% at 1.6 W/mm² with bumps at 50 um.
At 5 W/mm², the top of the range below, 2.5% needs *p* = 50 × (2.5 / (1.3 × 5 / 1.6))^½ = 39 um, and at 3.6 W/mm² it needs 46 um, so the pitch is 40 um.

Top mesh
~~~~~~~~

Sign-off takes 0.401 ohm per square for M8 and M9, the value of M7, because the kit gives them none.
The first grid used straps of 1.6 um on a pitch of 20 um on both layers, which is 8% of each layer per rail, or about 5 ohm per square for a rail.
Each 7 mA bump current then spread through that sheet with a drop of about 13 mV on M9 alone, and the first routed top dropped 5.19% on VDD and 5.98% on VSS (run ``rdp_top_route_1``).
Its drop accrued on every layer on the way down to the partition pins, as the IR maps of that run show (``runs/rdp_top_ir_1.rst``).

The grid is therefore built as follows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Share of the layer per rail
     - Reason
   * - M9, M8
     - 2 um, spaced 1 um, on a pitch of 6 um per pair
     - 33%
     - The widest strap the rules allow; a strap of 1 um or more needs 1 um of spacing over runs of 1.8 um.
   * - M7
     - 0.544 um on a pitch of 5.4 um
     - 10%
     - Half the first pitch, because the partitions' current comes down through it.
   * - M6 over a partition
     - 0.288 um on a pitch of 5.4 um, and one pair of 0.544 um across the middle of the pins
     - 11%
     - The middle pair takes the partition's load where sign-off draws it, VDD over the middle of the VDD pins and VSS just below.
   * - M6 elsewhere, M5 in the top rows
     - 0.288 um on 5.4 um, and 0.12 um on 10.8 um
     -
     - As in the first grid.

Via arrays at every crossing of M6 to M7 and of M8 to M9 use coarser cut pitches (0.078 and 0.114 um), because the default arrays break the spacing rules of V6 and of the M8 and M9 wires.
Signal routing keeps M2 to M7, and M6 and M7 over the partitions carry the top's signals across them.

With a sheet of about 1.2 ohm per square per rail on M8 and M9, the same bumps give about 3 to 5 mV down to M8 (estimate from the IR runs in ``runs/rdp_top_ir_1.rst``), and the drop from M7 to a partition's M5 pins takes another 5 to 8 mV.
The IR runs expected the top at about 1.3% on VDD and 1.9% on VSS, and sign-off ``ir`` measured 0.96% and 1.33% against its share of 2.5% in the clean run ``make_signoff_2``, at 195.5 mW for the block (estimate, on the abstract SRAM models).

A partition carries its current from its M5 straps down to the rails over at most 1.35 um of rail, through one via stack at each rail crossing.
The first partition grid, with straps on 5.4 um, dropped 0.45% against the 0.5% share (run ``channel_freeze_1``), so the pitch was halved to 2.7 um, which halves both the rail length and the current of each stack.
The partition then dropped 0.41% (VDD) and 0.39% (VSS) in ``make_signoff_2``, so the rest of its drop sits in the single-cut via stacks from M2 to M5.

.. list-table:: Power estimate
   :header-rows: 1

   * - Part
     - Basis
     - Power
   * - Reorder macros
     - 32 x 3 mW
     - 96 mW
   * - Error-log macros
     - 2 x 2 mW
     - 4 mW
   * - Logic
     - 143,641 placed cells at full rate
     - 0.1 to 0.2 W
   * - Total
     - on 402 x 161 um, about 0.065 mm²
     - 0.2 to 0.3 W, 3 to 5 W/mm²

The macro figures are the specification's and are estimates, as is the total.
Power is measured by the sign-off ``power`` check on the activity of the bench run ``test=workload``.

The kit's Liberty files of the two macros carry a placeholder internal power of 1.345 pJ on every clock edge.
A reorder macro has two clocks, so it would draw 2 x 2 x 1.345 pJ x 1.2 GHz = 6.5 mW, and an error-log macro about 3.4 mW with its pin energies.
That is about twice the specified figures, and sign-off adds the specified macro power on top of it.
Power and IR runs therefore use run-time copies of the two Liberty files without internal power and add 3 mW per reorder macro and 2 mW per error-log macro.
The copies are made in the build folder and never committed.

Power
-----

Release 1.2 spends less power than 1.1 on the same workload, with the function, registers, outline, pins, power grid and port budgets of 1.1.
Sign-off ``power`` measures each level on the bench run ``test=workload`` at 1.2 GHz, with extracted parasitics at TT, and adds each macro's figure from the specification (3 mW for a reorder macro, 2 mW for a log macro).

Breakdown of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``flow/scripts/power_breakdown.py`` on the sign-off runs with ``--release`` of release 1.1: the partition of the clean run ``make_signoff_4``, and the top of release 1.0, whose own logic 1.1 changed by 378 cells (195.5 mW for the whole block, against 195.6 mW for 1.1).
The macro figures of the specification (24 mW in a partition, 100 mW in the whole block) are left out of the groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Partition
     - Top logic
   * - Registers (clock pins, internal and output power)
     - 10.74 mW (5,882 flops)
     - 8.81 mW (5,627 flops)
   * - Clock network (tree, delay and feed buffers)
     - 3.93 mW
     - 4.14 mW
   * - Hold buffers
     - 1.81 mW (4,061 cells)
     - 0.46 mW (6,175 cells)
   * - Other logic
     - 2.44 mW
     - 1.80 mW
   * - Macro pins and leakage
     - 1.08 mW
     - 0.26 mW
   * - Sum
     - 20.0 mW
     - 15.5 mW

Registers and their clock take three quarters of both levels, and the register power is nearly all clock-pin power, so it hardly depends on the data.
A register that loads in a small share of cycles costs as much as one that loads in every cycle, because each enable flop holds its value through a feedback multiplexer.
The register groups split by how often they load on the workload:

.. list-table::
   :header-rows: 1

   * - Registers
     - Level
     - Flops
     - Power
     - Output toggles per cycle
   * - Slot-indexed arrays: ``issue_time``, ``link``, ``slot_severity``, ``slot_parity_error``, ``slot_poison``
     - partition
     - 2,304
     - 3.27 mW
     - 0.0007 or less
   * - Configuration and rare state: ``map_q``, ``rec_fields``, ``missing_count``
     - partition
     - 230
     - 0.33 mW
     - 0.0003 or less
   * - Per-burst pipeline: ``lane_q``, ``data`` of lane repair and read capture, ``write_data``, ``phy_data``
     - partition
     - 2,604
     - 5.96 mW
     - 0.11 to 0.50
   * - Error-log FIFO words ``entry``
     - top
     - 1,568
     - 2.28 mW
     - 0
   * - Record capture, repair-map stations, saturating counts, configuration
     - top
     - about 1,350
     - 1.9 mW
     - 0.0008 or less
   * - Output stage ``phy_data``
     - top
     - 2,048
     - 3.71 mW
     - 0.11

A toggle count is a lower bound of the loads, and each group's load condition in the RTL confirms the split: a slot's fields load once for each burst through the slot, which is once in 64 cycles at full rate, while the pipeline and the output stage load in every cycle of a burst.

Targets
~~~~~~~

Release 1.2 must take 15% off the power that is not a macro figure of the specification, as goals on ``power_mw`` in the project's sign-off configurations.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Of which macro figures
     - Goal of release 1.2
   * - ``rdp_channel``
     - 44.0 mW
     - 24 mW
     - at most 41.0 mW
   * - ``rdp_top`` (the whole block)
     - 195.6 mW
     - 100 mW
     - at most 181.0 mW

Each partition must save 3.0 mW and the whole block 14.6 mW, so the top's own logic must save about 2.6 mW beside the four partitions' 12 mW.
The block's goal takes 15.3% off the 95.6 mW outside the macro figures, slightly more than 15% (181.3 mW).

Clock gating
~~~~~~~~~~~~

Registers that load rarely get an integrated clock gate (``rdp_clock_gate``, the kit's ``ICGx1`` behind it), whose enable is exactly the register's old load condition, and they load without a hold multiplexer.
The gates are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Level
     - Gates
     - Flops
     - Enable
   * - ``issue_time`` of each slot
     - partition
     - 128
     - 1,024
     - the slot's allocation
   * - ``slot_severity``, ``slot_parity_error`` and ``slot_poison`` of each slot
     - partition
     - 128
     - 512
     - the slot's write
   * - ``filled`` of each slot
     - partition
     - 128
     - 128
     - reset, the slot's allocation or its write
   * - ``link`` of each slot
     - partition
     - 128
     - 768
     - an append behind the slot
   * - ``queued``, ``head`` and ``tail`` of each SID, ``missing_count`` of each SID
     - partition
     - 16
     - 160
     - reset, a push or a pop, and reset or a step of the count
   * - Error-log FIFO words, pointers, write, read and count registers
     - top
     - about 50
     - about 1,900
     - the word's push, reset or the register's own load condition
   * - Configuration, write strobes, status, hold-off counts, error, missing and drop counts
     - top
     - about 40
     - about 800
     - reset or the register's own load condition

That makes 528 gates and 2,592 gated flops in each partition and 92 gates in the top.
A gate costs about 0.4 uW on the workload, a third of an idle flop's clock-pin power, so even single flags such as ``filled`` are worth a gate.
Registers that load in nearly every cycle keep the free clock: the per-burst pipeline, the output stage, ``expected_time``, the release timer and the release counts.
The partition's port registers (``map_q`` and ``rec_fields``) and the top's registers at the partition pins (the repair-map stations and the record capture) keep the free clock too, so that the partition's port timing and its views stay as in release 1.1.

The gating rules are:

* The enable of a gate is the condition under which the register loaded in release 1.1, or a wider one under which the register's old next-state logic still runs inside the gated block, so every register takes the same value in every cycle as before.
  ``make check-gating`` proves each level's synthesized netlist equal to the ungated RTL of release 1.1, from free starting states, so an enable that relies on an invariant of the design fails it.
  That proof removed two gates (the repair-map stations and the record capture, which load in every cycle in release 1.1 but whose value is used only with a valid) and widened the top's write-strobe gate from the acknowledge to any strobe that is set.
* A register with a synchronous reset has its gate enabled while its reset is asserted, so that it is reset in the first cycle of every reset as before.
* The enable comes from registers of the same clock and is sampled by the gate's latch while the clock is low, so its path ends at the gate's clock pin with the gate's setup time.
* The test enable of every gate is ``scan_en``, so that every gated flop shifts in scan, and ``make check-test-enables`` traces it in both final netlists. In capture the gates follow their functional enables.
* A register behind a gate whose enable comes from the APB handshake (the error log's bank, count and read registers, RL, SID latency and interrupt enable) also repeats its load condition inside the gated block. In the first cycles after a core reset the handshake is unknown in a four-state simulation while the APB reset is still on its way, and an unknown enable gives an unknown clock edge, which the simulator takes as a load. The repeated condition holds the register as release 1.1 did, at the cost of a hold multiplexer on about 105 flops.
* Synchronizer flops and registers of ``apb_clk`` are not gated. A gated ``core_clk`` register that takes data held from ``apb_clk`` has the synchronized request as its enable, which was the select of its hold multiplexer, and sign-off ``crossings`` accepts the gate as the qualifier.

Clock tree and recovery
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the branches behind the gates against the rest, with a buffer below each gate, so gated and ungated registers arrive together in the partition (2,360 gated registers at 293.7 ps and 3,522 others at 294.0 ps at placement, in the first gated layout).
The TSV capture flops stay on their tree level: fed two levels up to save their hold cells, they came 85 ps ahead of the other port registers and broke the port-skew window.
In the top, the builder's balance is coarse behind the error log's deep gate branches, so each top gate gets delay buffers in front of its clock pin until its registers come within 10 ps of the ordinary registers.
The gates make the partition's tree about 45 ps longer than in release 1.1 (275 to 286 ps against 236 to 239 ps at placement), which costs setup and hold through the 5% derates, and the gated registers now take their data straight from registers, without the multiplexer's delay.
Hold repair therefore needs more cells, and two changes keep their number and power down:

* The kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the platform bars with every other xp cell, are freed for the partition's hold repair, because one of them does the work of two or three buffers that switch with the data.
* Hold repair may add buffers up to 30% of the cells, where the flow's default share stopped it with hold still failing. The hold margin stays 20 ps, since sign-off needs +5 ps at each level and a margin of 12 ps left +1.5 ps at sign-off in shift mode.

In ``shift`` each scan input reaches its first flop through a port buffer, a delay buffer and a hold cell, against a reference register behind a clock gate, and any step that hold repair can take there costs over 25 ps of func setup.
An ECO on the routed partition therefore replaces the port buffer (``BUFx2``) of each scan input under 8 ps of shift hold at FF by the delay cell ``HB1xp67``, which adds about 1.1 ps of hold for about 3.6 ps of setup at SS, where the input keeps at least 20 ps of func setup.
An input under 20 ps of func setup at SS instead takes the LVT cell of its port buffer, where its shift hold at FF stays at least 8 ps, because sign-off's extraction has given up to 6 ps less setup on a scan input than the flow's.
The cell is narrower than the buffer, so it stays in place and only its two nets are routed again.
The top is synthesized, placed and routed against the partition's views before this ECO and signed off against those after it, because the three changed scan arcs gave synthesis a different top netlist, whose layout lost the issue inputs' setup.

Shift mode gives every input a minimum delay of 0, and each bit of a SID latency reaches its ``expected_time`` flop through one adder stage, so it missed hold there by up to 9 ps, while a hold buffer at the flop would slow the carry chain that sets up at 833 ps.
Bit k of each byte of ``cfg_sid_latency`` takes part in k carry stages fewer than bit 0, so bit 1 gets one buffer beside its input buffer and bits 2 to 7 get two, which add less than the carry stages that bit 0's path runs through, and the cells are kept from later repair.

Result
~~~~~~

The clean run ``make_signoff_6`` (``runs/make_signoff_6.rst``) measured release 1.2 against release 1.1 by the same groups, with ``flow/scripts/power_breakdown.py``; all figures are estimates on the abstract SRAM models.

.. list-table::
   :header-rows: 1

   * - Group
     - Partition 1.1
     - Partition 1.2
     - Top logic 1.1
     - Top logic 1.2
   * - Registers
     - 10.74 mW
     - 7.32 mW
     - 8.81 mW
     - 5.39 mW
   * - Clock network
     - 3.93 mW
     - 4.36 mW
     - 4.14 mW
     - 3.64 mW
   * - Clock gates
     - none
     - 0.23 mW (528)
     - none
     - 0.04 mW (92)
   * - Hold buffers
     - 1.81 mW
     - 0.90 mW
     - 0.46 mW
     - 0.73 mW
   * - Other logic
     - 2.44 mW
     - 2.10 mW
     - 1.80 mW
     - 1.45 mW
   * - Macro pins and leakage
     - 1.08 mW
     - 1.08 mW
     - 0.26 mW
     - 0.26 mW
   * - Sum
     - 20.0 mW
     - 16.0 mW
     - 15.5 mW
     - 11.5 mW

Sign-off ``power`` gives 40.0 mW for a partition (goal 41.0 mW) and 175.5 mW for the whole block (goal 181.0 mW).
The gated slot arrays fell from 3.27 mW to about 0.5 mW, their gates' enables being high in 0.35% to 3.7% of the time, and the error-log words from 2.28 mW to 0.04 mW.
The partition's clock network grew by 0.43 mW, because the tree is about 45 ps longer where it balances the gates, while the top's fell by 0.50 mW with the error log's words off the free clock.
The top's registers spend 0.29 mW more than in ``make_signoff_5``, where 105 of them had no hold multiplexer (see the gating rules above), and its hold buffers 0.26 mW more, because the ECO kept 18 ps of hold on the issue inputs.
The ECOs of ``make_signoff_8``, with the floor of 26 ps and 25 more buffers on the issue and fuse captures, left sign-off ``power`` at the same 40.0 mW and 175.5 mW, and the breakdown above was not measured again for later runs, whose totals the README gives.

Lane-map load
-------------

The lane maps are loaded in parallel, one pseudo-channel per cycle, 54 bits at a time (nine 6-bit group values), so the whole block is loaded in eight cycles.
This follows the parallel transfer of fuse data in "Novel Fuse Scheme with a Short Repair Time to Maximize Good Chips per Wafer in Advanced SoCs", section 3, instead of a serial chain, which would need 8 x 54 = 432 shifts.
``fuse_*`` is captured at the east end of the band and piped west to each partition's ``map_*`` pins, with as many flop stages as the 300 ps input budget of ``map_*`` needs.
The protocol is given in "Sajama-RDP interface", section "Lane-map load".

RTL freeze
----------

The RTL is frozen at the commit that resized the partition, and later changes to it need the same review as the plan.
The first routed partition, on a core of 81.4 x 134.19 um, held 4,149 um² of standard cells (taps, clock and repair cells included) and 1,873 um² of macros (estimate), which is 55.5% and above the 52% target.
The core was therefore resized to (4,149 + 1,873) / 0.52 = 11,580 um², rounded up to 1,600 sites of 0.054 um, which gives 86.4 x 134.19 um and 51.9%.
With the margin of 0.54 um that keeps the M5 straps clear of the edge pins, a partition is 87.48 x 135.27 um.

The top places the partitions on a pitch of 91.584 um, a multiple of the 0.432 um grid on which their rows and tracks line up with the top's, so the channels are 4.104 um wide.
The die is 403.164 x 165.24 um (2.4:1), made of the 34 um west column with its row halo, the four partitions and three channels, a margin of 2.3 um on the east, the 24.3 um band and the 3 um strip.
This outline is the one that joins the limits as the die area (66,619 um²).

Reorder depth
-------------

``ROB_DEPTH`` is 64 as planned and may be set between 48 and 64.
The four ``fakeregfile_64x64`` macros of a pseudo-channel hold 64 slots of 256 bits, so a smaller depth only saves the slot metadata flops and lowers the largest legal RL to ``ROB_DEPTH`` + 4.
A depth above 64 needs a second set of macros and breaks the count of 34 SRAMs.
The depth is set after the first synthesis, from its cell counts and the placed utilization in ``runs/``.
The first synthesis gave 17,995 cells for a partition at depth 64 (21,964 with the registers kept for sign-off's checks) and 16,045 for the top logic, against estimates of 24,000 and 14,000, so the depth stays at 64, which is the nearest to the estimate within the range.
The cell counts of the levels are therefore the measured ones, not the estimate.
A partition holds 21,845 cells at synthesis with the registers kept for sign-off's checks (17,995 without them at the first synthesis), and the top 15,689.
Layout adds the clock trees, hold and repair buffers and, in the top, the 2,224 TSV port buffers and the output-stage buffers, which gives 28,762 placed cells per partition and 28,593 in the top, taps and fill excluded (``make_signoff_2``).
Nothing was added or left out to reach a count: the function is the specification's at the largest depth that 34 macros allow.
When you change ``ROB_DEPTH``, check that the RL values that firmware programs stay within the legal range.

Scan
----

Both levels have mux-scan chains, one clock domain per chain, and no chain crosses a level boundary.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 31, 8 per partition
     - partitions
     - ``core_clk``
   * - 32 to 35
     - top
     - ``core_clk``
   * - 36
     - top
     - ``apb_clk``

``scan_mode`` bypasses the reset synchronizers so that the tester controls every reset.
ASAP7 scan flops have no asynchronous reset, so every flop behind a reset synchronizer uses a synchronous reset.
The asynchronously cleared flops of the synchronizers themselves stay off the chains.
Integrated clock gates take ``scan_en`` on their test enable.
Chain lengths are balanced within each level, and the scan shift simulation through every chain measures them.

Sign-off targets
----------------

The checks named below in lower case are those of ``signoff run``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Setup
     - no negative slack at SS, 0.63 V, 100 C, with 5% OCV, in every mode
     - ``slack`` at each level
   * - Hold
     - no negative slack at SS and at FF
     - ``slack`` at each level
   * - SLVT share
     - at most 32% of cells, LVT unrestricted
     - the project's script on the final netlists
   * - Static IR drop
     - 3% per rail, 0.5% in a partition and 2.5% in the top
     - ``ir`` at each level (estimate while the macros are abstract)
   * - Latency
     - 8 cycles from the north pins to the south pins for a burst at the head and due
     - bench run ``test=latency``
   * - Throughput
     - at least 307 GB/s (``bench_read_gbps``)
     - ``FIGURE read_gbps`` of the bench run ``test=workload``
   * - Port budgets
     - the written budgets of every port above
     - ``sdc`` at the top, and the flat timing script for the partition budgets
   * - Flat timing
     - setup and hold across both levels with extracted parasitics at SS and FF
     - the project's flat timing script, which is not written yet
   * - Cells
     - at most twice the estimate (48,000 per partition, 28,000 in the top)
     - ``size`` at each level
   * - Utilization
     - 52% in a partition
     - the project's floorplan check on the routed database

No target is relaxed, and every timing exception carries a written reason in the constraints.
