Sajama-RDP releases
===================

This document keeps the sign-off record of the releases before the current one.
Each release is rebuilt from its own commit: check it out into a clean folder and run ``make signoff``, as was done to sign it off.
Release 1.0 is commit ``f0e1417``, and ``make signoff`` there builds and signs off both levels.
Release 1.1 is commit ``18bd767`` (``ab0a28d`` only names it in the README), and ``make signoff`` there builds release 1.0 from RTL and then the 1.1 hold-off as a functional ECO on the routed top (``make holdoff-eco``), with its own sign-off configuration ``rdp_top-eco``.
Release 1.2 folds the 1.1 change into the RTL, so that its main line builds everything from RTL, and the ECO stage and its patches remain in the commits of 1.1.
Release 1.2 is commit ``62a17a6`` (design commit ``0ac9f54``), and ``make signoff`` there builds and signs off both levels from RTL.
Release 1.3 is commit ``650e884`` (design commit ``4dee55d``), and ``make signoff`` there builds and signs off both levels from RTL, each ending in its scripted ECO on the routed layout.

Release 1.3
-----------

Release 1.3 repairs three reset faults of release 1.2 at the block's ports and times every gated register in ``shift``, with the outline, pins, power grid, clock gates and port budgets of release 1.2 (a partition's ``scan_en`` took the budget of its ``scan_in`` in ``shift``).
The partition output register zeroes every ``phy_*`` data and metadata output while its ``phy_valid`` is low, ``RESET_STATUS`` shows ``CORE_RESET`` in every read that shows ``CORE_IN_RESET``, and the APB slave completes no access while its APB reset holds it.
The ``shift`` constraints hold the scan flops' own enables at 1 instead of the ``scan_en`` port, so that the gated registers are timed in ``shift``.

One clean ``make signoff`` on the design commit ``4dee55d`` gave ``SIGNOFF PASS`` for ``rdp_channel`` (28 checks) and ``rdp_top`` (29 checks) in ``func`` and ``shift`` at every corner, and every own check passed except the partition's utilization, which stood in ``signoff/pending`` (``runs/make_signoff_12.rst``).
``make handoff`` passed its check of the views (``runs/handoff_1_3.txt``), and ``signoff run --release`` gave ``SIGNOFF PASS`` for ``rdp_channel`` (29 checks) and ``rdp_top`` (30 checks) on that run's databases (``runs/release_6.txt``).
A core-side write that the master held through an APB reset, after the slave had passed it to the core side, took effect a second time after the reset (a second ``LOG_CTRL`` swap, for example). Release 1.4 repairs this fault, which is present in 1.3 and in the earlier releases.
Figures that rest on the abstract SRAM models are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 18 30 22

   * - Target
     - Limit
     - Measured
     - Run
   * - Power on the workload
     - partition at most 41.0 mW, whole block at most 181.0 mW
     - 39.9 mW, 174.8 mW, estimates
     - sign-off ``power``
   * - Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty
     - slack >= 0, margin +10 ps
     - partition +14.0 ps, top +30.5 ps
     - sign-off of each level
   * - Hold at SS and FF, ``func`` and ``shift``, gated registers included
     - slack >= 0, margin +5 ps
     - partition +7.4 ps (``shift``, FF), top +8.7 ps
     - sign-off of each level
   * - Flat setup and hold per interface
     - slack >= 0, margins +10 ps and +5 ps
     - every interface met in both modes at SS and FF, with every partition budget; worst setup +13.0 ps, worst hold +8.0 ps (both ``cmd_*``)
     - ``make flat-timing``
   * - Static IR drop per rail
     - 0.5% partition, 2.5% top
     - 0.35%, 1.21%
     - sign-off ``ir``
   * - Four-state function
     - every bench test passes
     - 16 of 16 tests of the top-level testbench on the RTL
     - ``make check-bench``
   * - SLVT share
     - at most 32% of cells
     - 6.3% partition, 13.8% top, 8.0% whole block
     - ``make check-targets``
   * - Partition utilization
     - 52%
     - 50.35% (pending)
     - ``make check-targets``
   * - Mutants caught, all and control draws
     - at least 85% and 70%
     - partition 96.7% and 100%, top 96.7% and 90%
     - sign-off ``mutants``
   * - Hand-off views
     - within 3.0 ps of the layout's timing
     - worst 0.50 ps at SS, 0.34 ps at TT, 0.42 ps at FF
     - ``make handoff``

Release 1.2
-----------

Release 1.2 is a power recovery with the function and registers of release 1.1 and its outline, pins, power grid and port budgets.
Registers that load rarely are clocked through integrated clock gates (528 in each partition, 92 in the top), each enabled by exactly its registers' old load condition, which ``make check-gating`` proves against the ungated RTL of release 1.1.

One clean ``make signoff`` on the design commit ``0ac9f54`` gave ``SIGNOFF PASS`` for ``rdp_channel`` (28 checks) and ``rdp_top`` (29 checks), and every own check passed except the partition's utilization, which stood in ``signoff/pending`` (``runs/make_signoff_8.rst``).
Both levels ended in a scripted ECO on the routed layout, which closed the last hold margins (``runs/margins_1_2.rst``), and ``make handoff`` passed its check of the views at SS, TT and FF.
``signoff run --release`` then gave ``SIGNOFF PASS`` for ``rdp_channel`` (29 checks) and ``rdp_top`` (30 checks) on that run's databases (``runs/release_5.rst``), and ``make_signoff_9`` on commit ``671103e`` rebuilt the same figures on a replaced machine (``runs/make_signoff_9.rst``).
Its shift sign-off held the ``scan_en`` port at 1, which stops the clock at every clock gate in the timer, so its ``shift`` figures cover only the ungated registers.
The three reset faults that release 1.3 repairs (``phy_*`` metadata and data left on the pins after a core reset, ``RESET_STATUS`` reading 0x2, and APB accesses completed in APB reset) are present in 1.2 and in the earlier releases.
Figures that rest on the abstract SRAM models are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 18 30 22

   * - Target
     - Limit
     - Measured
     - Run
   * - Power on the workload
     - partition at most 41.0 mW, whole block at most 181.0 mW
     - 40.0 mW (44.0 mW in 1.1), 175.5 mW (195.6 mW in 1.1), estimates
     - sign-off ``power``
   * - Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty
     - slack >= 0, margin +10 ps
     - partition +17.4 ps, top +31.7 ps
     - sign-off of each level
   * - Hold at SS and FF
     - slack >= 0, margin +5 ps
     - partition +5.5 ps (``shift``, FF, ungated registers only; +16.7 ps in ``func``), top +8.9 ps
     - sign-off of each level
   * - Flat setup and hold per interface
     - slack >= 0, margins +10 ps and +5 ps
     - every interface met in both modes at SS and FF, with every partition budget; worst setup +15.9 ps (``cmd_*``), worst hold +5.7 ps (scan)
     - ``make flat-timing``
   * - Static IR drop per rail
     - 0.5% partition, 2.5% top
     - 0.34%, 1.21%
     - sign-off ``ir``
   * - Four-state function
     - every bench test passes
     - 13 of 13 tests of the top-level testbench on the RTL
     - ``make check-bench``
   * - SLVT share, latency, throughput
     - at most 32%; 8 cycles; at least 307 GB/s
     - 5.5%; 8 cycles; 307.2 GB/s
     - ``make check-targets``, sign-off ``bench``
   * - Partition utilization
     - 52%
     - 50.3% (pending)
     - ``make check-targets``
   * - Mutants caught, all and control draws
     - at least 85% and 70%
     - partition 96.7% and 100%, top 96.7% and 85%
     - sign-off ``mutants``
   * - Hand-off views
     - within 3.0 ps of the layout's timing
     - worst 0.72 ps at SS, 0.48 ps at TT, 0.41 ps at FF
     - ``make handoff``

Release 1.1
-----------

Release 1.1 adds a refusal hold-off to the top: after a refused issue, ``cmd_ready`` of that pseudo-channel stays low for 256 cycles, so that a burst of the refused read, returned at its SID's latency, can no longer claim a later read's slot (specification limit M3).
``PC_STATUS[31:24]`` shows the hold-off and ``ID`` reads 0x5244_5002.
The change is a functional ECO on the signed-off 1.0 top: ``eco/`` holds the RTL and bench patches, which make applies to copies, and ``make holdoff-eco`` patches the routed 1.0 database (section "The release 1.1 ECO" below).
The partitions are unchanged, and ``make signoff`` still builds release 1.0 before the ECO.

The ECO's cells are highlighted below on the west half of the top (``runs/rdp_top_holdoff.png``).

.. image:: ../runs/rdp_top_holdoff.png
   :width: 600
   :alt: West half of the patched top with the ECO's cells highlighted

Release 1.1 is signed off at every level, and is commit ``18bd767``, which records its release runs.
One clean ``make signoff`` on commit ``147763c`` gave ``SIGNOFF PASS`` for ``rdp_channel``, ``rdp_top`` and ``rdp_top-eco``, with ``frozen`` passing and the partitions unchanged, and every own check of both assemblies passed, flat timing of the 1.1 assembly included (``runs/make_signoff_4.rst``); ``signoff/pending`` is empty.
``signoff run --release`` then gave ``SIGNOFF PASS`` for ``rdp_top-eco`` (31 checks) and ``rdp_channel`` (29) on the databases of that run, and for ``rdp_top`` (30) on a fresh build of the same release 1.0 layout (``runs/release_2.rst``).
The ECO stage holds every net that it does not route, keeps new wires off the partition clock feeds and gives each parent clock net one new leaf at most, so that the clocks of release 1.0 move as little as possible (``runs/holdoff_eco_2.rst``).
The figures below come from that run, on commit ``147763c``; later commits change only documents and records.
Figures that rest on the abstract SRAM models are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty
     - slack >= 0
     - partition +22.3 ps, top +27.6 ps
     - sign-off of each level
   * - Hold at SS and FF
     - slack >= 0
     - partition +17.2 ps, top +6.7 ps
     - sign-off of each level
   * - Flat setup and hold across both levels, per interface
     - slack >= 0
     - met on every interface; thinnest func SS setup +0.71 ps (``cmd_*`` inputs, +0.20 ps in 1.0) and FF hold +6.71 ps (internal)
     - ``make check-eco`` (``runs/own_checks_1_1.txt``)
   * - Static IR drop per rail
     - 0.5% partition, 2.5% top
     - partition 0.41%, 0.39%; top 0.96%, 1.33%
     - sign-off ``ir``
   * - Power on the workload
     - reported
     - whole block 195.6 mW (estimate)
     - sign-off ``power``
   * - SLVT share, latency, utilization, channels, pins
     - as in 1.0
     - 8.3% top, 2.8% block; 8 cycles; 52.4%; 4.104 um; one placement
     - ``make check-eco``
   * - Throughput
     - at least 307 GB/s
     - 307.2 GB/s
     - bench run ``test=workload``
   * - Scan
     - every chain shifts
     - 37 chains; the 64 hold-off flops are not on a chain
     - ``make check-eco``
   * - Mutants caught, all and control draws
     - at least 85% and 70%
     - 100% and 100% on the patched top (30 of 30, 20 of 20)
     - sign-off ``mutants``, CI
   * - ECO goals: cells added, removed, moved; nets rerouted
     - at most 490, 30, 0; 1,250
     - 378, 27, 0; 830
     - sign-off ``goals`` and ``frozen``
   * - Hold-off checks
     - pass on 1.1, fail on 1.0
     - ``test=refusal`` passes on the patched RTL and fails on 1.0 with 315 errors
     - bench, ``tests/ci/holdoff_on_release_1_0.sh``
   * - M3 in the message model
     - not reached for a burst at its latency
     - no error with the hold-off (629,448 states); reached without it
     - ``make model``, ``make -C model model-no-holdoff``
   * - Sign-off verdict
     - SIGNOFF PASS at every configuration
     - PASS for ``rdp_channel`` (28 checks), ``rdp_top`` (29) and ``rdp_top-eco`` (30); with the release bars 29, 30 and 31 (``runs/release_2.rst``)
     - ``make signoff``, ``signoff run --release``

Release 1.0
-----------

Release 1.0 is signed off: one clean ``make signoff`` gave ``SIGNOFF PASS`` for ``rdp_channel`` and ``rdp_top``, the project's own checks passed on it, and ``signoff/pending`` was empty.
``signoff run --release`` then passed at both levels on commit ``81140ef``, on the databases of that clean run (``runs/release_1.rst``).
Release 1.0 is commit ``f0e1417``, which records those runs; the commits after it leave its RTL, bench, constraints and layout scripts as they are and add release 1.1 beside them.
The figures below come from the clean ``make signoff`` run on commit ``2829f28`` (``runs/make_signoff_2.rst``), whose RTL, constraints and layout scripts are unchanged in the commits after it; ``81140ef`` lengthened one bench run and added a check to it.
Figures that rest on the abstract SRAM models (``fakeregfile_64x64``, ``fakeram_256x64``) are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty
     - slack >= 0
     - partition +22.3 ps, top +28.5 ps
     - sign-off of each level
   * - Hold at SS and FF
     - slack >= 0
     - partition +17.2 ps, top +8.8 ps
     - sign-off of each level
   * - Flat setup and hold across both levels, per interface
     - slack >= 0, every top part within its partition budget
     - func SS setup +0.2 ps (``cmd_*`` inputs), FF hold +8.0 ps (TSV inputs); every top part within its budget
     - ``make flat-timing`` (``runs/flat_timing.txt``)
   * - SLVT share
     - at most 32% of cells
     - 1.4% partition, 8.4% top, 2.8% whole block
     - ``make check-targets``
   * - Static IR drop per rail
     - 0.5% partition, 2.5% top
     - partition 0.41% (VDD), 0.39% (VSS); top 0.96% (VDD), 1.33% (VSS)
     - sign-off ``ir``
   * - Power on the workload
     - reported
     - partition 44.0 mW, whole block 195.5 mW
     - sign-off ``power``
   * - Burst from north pins to south pins
     - at most 8 cycles
     - 8
     - bench run ``test=latency``
   * - Throughput
     - at least 307 GB/s
     - 307.2 GB/s
     - bench run ``test=workload``
   * - Partition utilization
     - 52%
     - 52.4%
     - ``make check-targets``
   * - Outline
     - partition at most 11,834 um², die at most 66,620 um²
     - 11,833 um², 66,619 um²
     - sign-off ``goals``
   * - Plain channels between partitions
     - at most 12 um
     - 4.104 um, no cells
     - ``make check-targets``
   * - Mutants caught, all and control draws
     - at least 85% and 70%
     - 100% and 100% at both levels (30 of 30, 20 of 20)
     - release runs (``runs/release_1.rst``)
   * - Sign-off verdict
     - SIGNOFF PASS at every level
     - PASS at both levels (partition 28 checks, top 29); with the release bars, partition 29 checks, top 30
     - ``make signoff``, ``make release``

The release 1.1 ECO
-------------------

Release 1.1 adds the refusal hold-off of "Sajama-RDP interface", section "Refusal hold-off", and the new ``ID`` value to the top.
The partitions are unchanged.
Because release 1.0 is signed off, the change is made as a functional ECO on its routed top, and the RTL, bench and scripts of 1.0 stay as they are, so that ``make signoff`` still builds 1.0 exactly.
The RTL and bench changes are patches in ``eco/``, which make applies to copies in ``build/eco/src``.

The hold-off needs one 8-bit down-counter per pseudo-channel (64 flops), a term in the ``cmd_ready`` flops and a read path for ``PC_STATUS[31:24]``.
Its length follows from the stages given in section "Latency": the refusal reaches the register file four cycles after its issue, a burst is looked up two cycles after the TSV pins, and an issue is appended one cycle after the south pins.
The shortest hold-off that works is 251 cycles, and the counter gives 256, so the margin is 5 cycles and well within twice the minimum.

The patch is derived by script from the synthesized netlists of 1.0 and of the patched RTL.
Register names match between the two, while gate and net names do not, so every register input and output port is compared, and those that differ, with the new registers, get their fan-in cone from the patched netlist, cut at register outputs, ports and macro pins.
The comparison finds 18 changed endpoints (the eight ``cmd_ready`` flops, ``rdata[31:24]`` and ``apb_prdata[1:0]``) and 64 new flops, and proves the other 10,650 endpoints equal.
Copied whole, the new cones add 443 cells (64 flops and 379 logic cells), while 30 cells of the old cones become unused.
The stage also cuts a new cone wherever the routed top already carries a net of the same function, which brings the patch down to 344 cells (64 flops and 280 logic cells), with 27 cells of the old cones removed, and the three clock buffers below.
The ECO stage (flow variant ``holdoff``, make target ``holdoff-eco``) places these cells on the routed 1.0 top with every other cell locked, removes the unused ones, routes the changed nets incrementally, fills, and streams the GDS with the unchanged partition GDS.
While it routes, every net that the round does not route is held: it is marked special, which the router keeps as it is, and the stage checks afterwards that each held net kept its wire.
Only nets with a wire on M1 to M4 within 1 um of a new cell stay free, so that the router can reach the new cells' pins, and clock nets are held even there.
Without holding, the router rewired about 40 more old nets (460 against 417), neighbouring clock leaves among them, and in one run also the level-1 clock trunks and the leaves that feed ``u_channel_0`` and ``u_channel_1`` (``runs/holdoff_eco_2.rst``).
The partitions' clock arrival sets the mean from which the interface budgets count, so the stage also keeps the empty tracks beside each partition clock feed (the single-sink nets from the tree's leaf through the feed buffers to the partition's clock pin) free of new wires while it routes, up to the fifth track, and keeps new cells 3 um from the feed buffers (``flow/eco/feed_keepout.py``).
The router keeps no non-default spacing to a held net, so the first track beside every other clock net with a non-default rule is blocked as well while the stage routes.
The 64 new flops are not stitched into a scan chain, because the chains of 1.0 stay as they are, so 64 non-scan flops stand beside the 5,621 scan flops of the top's chains (``make_signoff_2``), and the scan shift check runs through every chain of the patched top.
The new flops hang on new leaf buffers, each a copy of the leaf buffer of a count's nearest register-file neighbour on the same parent net, so that the new flops see about their neighbours' clock arrival while every existing leaf keeps its load and slew.
Each parent net takes one new leaf at most, because a new buffer's pin delays every leaf on its parent: with a leaf for each count, five buffers on one parent delayed 1,769 top registers by more than 0.5 ps.
The counts share three leaves of 8, 40 and 16 sinks, the two larger driven by BUFx16f, and each new buffer stands beside the one it copies, so that the parent net gains a short branch.
A first run that hung the counts on the existing leaves raised those leaves' slew from about 31 ps to 54 ps at SS and moved the flat timing of the ``cmd_*`` inputs by 1.4 ps (``runs/holdoff_eco_1.rst``).

The Murphi message model carries the hold-off at its smallest size: its largest latency is two ticks, its pipeline has no offsets, and so the hold-off is two ticks.
It assumes that a refused issue's burst comes at its latency, separates refused from spurious bursts so that refused ones are checked for data, and lets firmware set ``ENABLE`` at any time.
It leaves out core and APB resets, ``SID_LATENCY`` writes and the issues of the four cycles after a refusal, which the bench covers.
With the hold-off it finds no error, and without it, or with a refused burst later than the largest latency, it reaches the release of another read's data.

The ECO's own goals in ``signoff/rdp_top_eco.toml`` were set from the whole-cone patch before the first layout run.
They allow 10% of the added cells for buffers that the changed nets may need, and twice the nets that the patch connects, because the router also moves neighbouring wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Basis
   * - ``cells_added``
     - at most 490
     - 443 patch cells and 10% for repair buffers
   * - ``cells_removed``
     - at most 30
     - the unused cells of the old cones
   * - ``cells_moved``
     - 0
     - every cell of 1.0 stays in place
   * - ``nets_rerouted``
     - at most 1,250
     - 441 new nets and about 180 nets whose pins change, twice over

Results recorded for releases 1.0 and 1.1
-----------------------------------------

- Release 1.1 sign-off: one clean ``make signoff`` on commit ``147763c`` (2 hours 1 minute, empty build folder and HOME) gave ``SIGNOFF PASS`` for ``rdp_channel`` (28 checks), ``rdp_top`` (29) and ``rdp_top-eco`` (30, ``frozen``, ``equiv`` and the ECO goals included), and every own check of both assemblies passed, flat timing of the 1.1 assembly included (``runs/make_signoff_4.rst``, excerpts ``runs/rdp_top_eco_signoff.txt`` and ``runs/own_checks_1_1.txt``).
- Flat timing of the 1.1 assembly, open after the last session at -0.7 ps on the ``cmd_*`` inputs: the new wires and the new leaf buffers of the ECO had moved the clocks of release 1.0 and with them the budgets' reference register. The ECO stage now holds every net that it does not route and checks that each kept its wire, keeps new wires off the partition clock feeds and off the first track beside every held clock net, and gives each parent clock net one new leaf at most. Five more runs led there (``runs/holdoff_eco_2.rst``); the partitions' clocks now arrive within 0.04 ps of 1.0, and the ``cmd_*`` inputs keep +0.71 ps (1.0: +0.20 ps).
- Release 1.1 specification: the refusal hold-off, its derivation (251 cycles at least, 256 built) and the outcome of every write and reset that meets it are in "Sajama-RDP interface", section "Refusal hold-off". A review of that text before the RTL found five faults (H1 to H5 in ``doc/design_review.rst``), each now fixed or stated, and the bench found a sixth case (a reset pulse one cycle before a refusal), now stated in the same table.
- Release 1.1 RTL and bench as patches in ``eco/``; the twelve bench runs pass on the patched RTL with 100% line and branch coverage, and ``test=refusal`` fails on release 1.0 (``tests/ci/holdoff_on_release_1_0.sh``, in CI).
- The Murphi message model carries the hold-off at its smallest size and no longer reaches M3 for a burst at its latency; without the hold-off, and with a burst later than any latency, it reaches the wrong-data release (``make -C model model-no-holdoff model-late-refused``).
- The ECO (``make holdoff-eco``): 18 changed endpoints and 64 new flops on three new clock leaves, 378 cells added, 27 removed, no 1.0 cell moved or resized, 830 nets rerouted (425 of them 1.0 nets), no 1.0 clock net rewired but the three parents of the new leaves, 0 router violations, in under two minutes (``runs/holdoff_eco_1.rst``, ``runs/holdoff_eco_2.rst``).
- The held-net check of the ECO stage stops it on a bad input (``make check-eco-held-bad``), and flat timing now judges slack to 0.01 ps and fails a miss that prints as -0.00, which it would have passed before.
- ``make handoff`` builds the 1.1 views; what changed for the integrator is in ``doc/integration.rst``, section "Release 1.1" (``runs/handoff_1_1.txt``).
- The landing checks pass with the patched top: 14 passed, 0 failed in 12 minutes 50 seconds on commit ``ab0a28d`` and in 12 minutes on ``db7b48b``, each beside a sign-off run, with 30 of 30 and 20 of 20 mutants caught on the patched top.
- Both levels from one clean ``make signoff`` on commit ``2829f28`` with an empty build folder and an empty HOME: ``SIGNOFF PASS`` for ``rdp_channel`` (28 checks) and ``rdp_top`` (29 checks), and the project's own checks pass (``runs/make_signoff_2.rst``, excerpts ``runs/rdp_channel_signoff.txt`` and ``runs/rdp_top_signoff.txt``, figures in ``runs/signoff.csv``).
- Top IR drop: the top grid was rebuilt as a mesh of 2 um M8 and M9 straps with twice the M7 straps and an M6 grid over each partition, after the IR maps of the first top showed where the drop accrued (``runs/rdp_top_ir_1.rst``). Sign-off reads 0.96% (VDD), 1.33% (VSS) against 2.5%, where the first top read 5.19% and 5.98%.
- Flat timing across both levels passes at SS and FF in ``func`` and ``shift``, with each interface's worst setup and hold, the clock arrival at every interface's registers and the split of every boundary path between the levels reported apart (func SS setup +0.2 ps (``cmd_*`` inputs), FF hold +8.0 ps (TSV inputs); every top part within its budget; ``runs/flat_timing.txt``). The issue capture flops take an input tap of their own, and every partition input budget is set from the top's delay as routed (``runs/rdp_top_route_2.rst``, ``runs/rdp_top_route_3.rst``).
- Review finding R1 is fixed: the SID latency check is always on, so a lost burst never leaves a shifted stream unpoisoned, with or without ``SID_LATENCY`` programmed (bench run ``test=missing``).
- Three of the four mutants that survived the last session now each have a test that kills them, seen to fail on each, and the fourth (the gate of the latency check) went with the RTL change.
- The clean run's mutant draw at the top left one survivor, passing at 96.7% against 85%: address 4 of the register read multiplexer taking bit 15 from the counter branch. ``test=apb`` reads ``PC_CFG`` only with the counters at zero, so no test could see it. ``test=saturate`` now drives errored bursts until every ``ERROR_COUNT`` saturates and reads all eight ``PC_CFG`` words back; it catches the mutant (CI run and release run on ``81140ef``), and every mutant of both draws is caught at both levels.
- Release bars: ``signoff run --release`` gave ``SIGNOFF PASS`` for ``rdp_channel`` (29 checks) and ``rdp_top`` (30 checks), each with its record compared, on commit ``81140ef`` with the clean run's databases (``runs/release_1.rst``, excerpts ``runs/release_rdp_channel.txt`` and ``runs/release_rdp_top.txt``), and again on a fresh build of commit ``2866931``, whose layouts are those of release 1.0 (``runs/release_2.rst``).
- The testbench passes all twelve runs on the RTL and on both netlists, with 100% line and branch coverage of the RTL, 307.2 GB/s and an 8-cycle latency.
- The project's own checks pass on the signed-off databases: scan shift through all 37 chains (29,149 flops), no unknown control output after reset in the RTL and the netlists, SLVT share, utilization, channels, shared pin placement, latency and flat timing (``runs/own_checks.txt``).
- ``make handoff`` builds the views of both levels for integration from the signed-off databases (``doc/integration.rst``).
- The landing checks (``make ci``) passed for release 1.0: 11 passed, 0 failed in 14 minutes 55 seconds on commit ``f0e1417``, with 30 of 30 mutants caught at both levels.
- Release 1.0 rebuilds exactly: the clean run ``make_signoff_3`` built it again from the RTL at commit ``4e49e32`` with every sign-off figure equal to ``make_signoff_2``'s, apart from the bench's longest run and the top's mutant score, now 100%.

Open at the end of release 1.1
------------------------------

- **Release bar of the 1.0 top on the last clean run.** ``signoff run --release`` of ``rdp_top`` ran on a fresh build of commit ``2866931``, whose layout and record are those of ``make_signoff_4``, and not on that run's own databases (``runs/release_2.rst``).
- **Hold at the top after the ECO.** The top's worst hold at FF is +6.7 ps in 1.1, against +8.8 ps in 1.0: the three new leaf buffers load their parent clock nets, and 772 top registers arrive more than 0.5 ps later than in 1.0 (up to 5.0 ps). It meets the limit; it is the stage's largest remaining effect on the released clocks.
- **Non-scan flops.** The 64 flops of the hold-off counts are not on a scan chain, so that the chains of 1.0 stay unchanged, and a scan test neither loads nor unloads them.
- **Bench time.** The bench's twelve runs take 47 to 68 seconds in all (``test=saturate`` runs 141,776 cycles, and ``test=refusal`` grew from 2,496 to 8,163 cycles in 1.1), and sign-off notes that above 40 seconds its gate simulation and mutants grow slow.
- **Thin margins at the boundary.** In the flat timing the ``cmd_*`` inputs keep +0.20 ps of setup at SS in release 1.0 and +0.71 ps in 1.1, and the scan inputs use 575.5 ps of their 585 ps partition budget (576.4 ps in 1.1). The ``cmd_*`` margin turns on which register lies nearest the mean clock arrival, whose late arrival lay 29.4 to 30.7 ps above its midway in the ECO runs, so a change that moves the clocks by a tenth of a picosecond can move it by half a picosecond either way. Both follow from the clock plan: the input window of the ``cmd_*`` bits lies between the top's hold check against its early reference and flat timing's later reference, and the chain heads of ``u_channel_3`` lie 330 um of band from the west scan pins.
- **Specification limits.** Four cases of a burst in the wrong slot cannot be detected at the pins (no sequence tag in the TSV word, no parity on group 8): two spurious-burst cases (M1, M2), a refused burst later than any ``SID_LATENCY`` (what remains of M3 in 1.1), and a refused burst that meets an issue of the four cycles after it when firmware changed ``SID_LATENCY`` in between (H2). They are stated in the specification and in the review table.
- **Estimates.** Timing, power and IR of both SRAM types rest on the kit's abstract models, with typical-only timing views derated by 10% and the specification's 3 mW and 2 mW per instance.
