Sajama-RDP design review
========================

Before design work began, the plan was reviewed by reviewers who had no part in it and who had only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case.
Findings O1 to O5 concern ordinary operation, L1 to L5 limits, errors and mode changes, and B1 to B5 the budgets.
R1 to R4 were found in a second reading of the corrected plan.
H1 to H5 were found in a review of the refusal hold-off of release 1.1, made on its specification before its RTL was written.
G1 to G9 were found in a review of the clock gating of release 1.2, made on the plan's section "Power" before the layout was built, and G10 in the simulator's four-state bench runs after it.
Each row gives the fix now in the plan or in "Sajama-RDP interface", and the test or run that covers it.
The status of O1 to H5 is that of the runs at RTL freeze and of release 1.1, that of G1 and G4 to G10 comes from the clean run of release 1.2 (``runs/make_signoff_6.rst``), and that of G2 and G3 from the clean run of release 1.3 (``runs/make_signoff_12.rst``), whose ``shift`` constraints time the gated registers.

Bench runs named ``test=...`` are runs of the top-level testbench.
The Murphi message model is ``model/rob_message.m`` and the cycle model is ``model/rob_cycle.m``, and both run with ``make model``.
Checks named in lower case (``gatesim``, ``power``, ``ir``, ``electrical``, ``placement``, ``crossings``, ``slack``) are checks of ``signoff run``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - O1
     - Slot X is due and still empty while its burst is four cycles into the pipeline. The burst claims X one edge before the decision and sets filled on the decision edge, so X leaves missing, the release takes the next slot of that SID out of the queue, and the late filled flag lands on the freed slot.
     - high
     - The SID-queue pop is the only point at which a burst claims a slot, and the release decision reads that state. A missing release removes the queue entry only if the slot is still queued, and filled is cleared at allocation.
     - Murphi cycle model, bench run ``test=latency``
     - passed (model, ``test=latency``)
   * - O2
     - SID 2 is issued at cycles 0 and 20 with a core latency of 20. The pop of slot 10 and the append of slot 30 meet on one edge of a one-entry queue, the head reloads the stale link of slot 10, and the burst of slot 30 is dropped.
     - high
     - A pop and an append of one SID in one cycle on a one-entry queue leave the appended slot at the head.
     - Murphi cycle model, bench run ``test=reorder``
     - passed (model, ``test=reorder``)
   * - O3
     - The output-stage flops were balanced to the partitions' output registers and their insertion delay was charged against the 268 ps left by the 540 ps output budget.
     - medium
     - The charge is rejected, because sign-off counts port budgets from the mean clock arrival at the port registers. The balancing still spends the hold margin of the 2,096-bit hop from edge 7 to edge 8, so the output-stage flops take early trunk taps and the hop spends setup margin instead.
     - The project's flat timing script across both levels at SS and FF (not written yet), setup and hold on the ``u_channel_*`` to output-stage paths, with the skew in the run record
     - boundary paths meet in flat timing (outputs +326.8 ps setup at SS, +24.1 ps hold at FF), flat run still open on ``cmd_sid`` inputs
   * - O4
     - The kit's model of ``fakeregfile_64x64`` has one clock and one address, unlike its Liberty and LEF, and both kit models OR new data into old. A reused slot or a refilled log bank then returns merged data on the netlist bench.
     - medium
     - The project writes its own models of both macros from their Liberty pins, with a plain write, the write mask's polarity, and X for a read and a write of one address in one cycle.
     - ``gatesim`` on the synthesized and final netlists, bench run ``test=workload`` (every slot reused at least twice)
     - passed (``gatesim`` at both levels)
   * - O5
     - With the pipeline fill counted, 307.2 GB/s x N / (N + RL) gives 306.0 GB/s at RL 40 and N = 10,000 bursts, below the goal of 307 GB/s.
     - medium
     - ``read_gbps`` is measured from the first to the last ``phy_valid`` on a run in which all eight pseudo-channels issue every cycle. Out-of-order returns are tested in another run.
     - ``FIGURE read_gbps`` of bench run ``test=workload`` and the ``bench_read_gbps`` goal
     - passed (307.2 GB/s)
   * - L1
     - Read A is issued at cycle 0, the core is reset from cycle 5 to 15 and read B is issued at 20. The burst of A arrives at 32, fills the slot of B, and B leaves unpoisoned with the data of A.
     - high
     - ``cmd_ready`` is low during a core reset, for a quiet period of 128 cycles after it, and until the map is loaded. Bursts and issues are dropped and counted while it is low.
     - bench run ``test=core_reset``
     - passed
   * - L2
     - A core reset alone returns every map to 63 and nothing reloads it, so a failed SID lane routes bursts to another SID's queue.
     - high
     - ``fuse_request`` is high from the end of a core reset until all eight maps are loaded, and ``cmd_ready`` stays low until then.
     - bench run ``test=core_reset``
     - passed
   * - L3
     - After a core reset the core's copies of the registers return to defaults while the APB side still reads the old values. After an APB reset the W1C status and interrupt enable are lost while the core keeps poisoning.
     - high
     - The core side owns every register and the APB slave reaches them by handshake. A core reset disables the pseudo-channels and sets a sticky APB-side bit, and an APB reset touches only the APB slave.
     - bench runs ``test=core_reset`` and ``test=apb_reset``
     - passed
   * - L4
     - At RL 40 one burst arrives 3 cycles late, and holding the head for it delays every later read to RL + 3 until issue pauses, because release at one per cycle never catches up.
     - high
     - A slot is released at exactly its due cycle, and an empty slot leaves poisoned and missing. The head is never held.
     - bench run ``test=missing``
     - passed
   * - L5
     - Read A is released missing at cycle 48 and the late condition is cleared at 150. Read B of the same SID is issued at 160, the burst of A arrives at 170 and fills the slot of B, which leaves unpoisoned with the data of A.
     - medium
     - A missing count per SID drops the next burst of that SID while it is above zero, so a late or lost burst never passes unpoisoned.
     - Murphi message model, bench run ``test=missing``
     - passed (model and bench)
   * - B1
     - The kit's macro Liberty gives 1.345 pJ per clock edge, about 6.5 mW per reorder macro and 3.4 mW per log macro, twice the specified power, and sign-off adds the specified figure on top.
     - medium
     - Power and IR runs use run-time copies of the two Liberty files without internal power, plus 3 mW per reorder macro and 2 mW per log macro.
     - ``power`` with the macro power of the specification
     - passed (``power`` at both levels)
   * - B2
     - With bumps at 50 um the plan's power density of about 3.6 W/mm² gives about 2.9% of drop in the top, against a top share of 2%.
     - medium
     - The 3% limit is split into 0.5% for a partition and 2.5% for the top, and the bumps are placed at about 40 um per rail, as derived in the plan.
     - ``ir`` at both levels, with power sources at the bump positions
     - partition passed (0.45%), top open (5.2% VDD, 6.0% VSS)
   * - B3
     - Sign-off wants a buffer at every switching port, but the partitions reach the north edge and leave no top rows for the 2,224 TSV port buffers. Routing each partition's lanes down to buffers in the band and back on M7 does not fit.
     - medium
     - A 3 um strip of top rows runs along the north edge.
     - The north strip in the project's floorplan check, ``electrical`` (port buffers) at the top
     - passed (``electrical`` at the top)
   * - B4
     - A west column of 26 um less the 16.72 um error-log macro leaves rows of 7.3 um beside it, below the 14 um that get taps, exactly where the macro's hold buffers go.
     - medium
     - The west column is 34 um wide, and the floorplan script taps any shorter row.
     - ``placement`` (taps) at the top, the project's floorplan check
     - passed (``placement`` at the top)
   * - B5
     - At 52%, an outline of 88 x 124 um holds about 3,800 um² of cells beside the macros, only about 7% above the scan netlist's estimate, while routing adds 8 to 24%.
     - low
     - The first cut allows 20% of growth (partition about 88 x 134 um, die about 402 x 161 um) and is resized at RTL freeze. The top estimate counts its 6,400 port-related cells.
     - First synthesis cell counts and placed utilization in ``runs/``
     - passed, resized at RTL freeze
   * - R1
     - At RL 50 and a core latency of 30, the burst of read R0 is lost and the burst of the next read R1 of the same SID claims slot 0. Every later burst of that SID then fills the slot before its own, and none is poisoned.
     - high
     - ``SID_LATENCY`` holds a programmed core latency per SID. A claimed burst whose arrival differs from its slot's issue cycle plus that latency poisons the slot and is logged ``TIMING``. The check is always on, so while a SID's latency is unprogrammed (0) every claimed burst of that SID is poisoned, and no configuration passes a shifted stream unpoisoned.
     - bench run ``test=missing``, whose last step loses a burst with ``SID_LATENCY`` at 0 and then repeats the stream with it programmed; the same step alone is ``+test=unprogrammed``
     - fixed (``test=missing``)
   * - R2
     - A burst that arrives one cycle too late (cycle *d* - 7) is written on the edge at which its slot's release is decided. The read and the write of one address meet on that edge, and the slot is released as matched while its write is still under way.
     - high
     - The release decides on the filled flag that the write sets. A claim that reaches the decision edge releases the slot missing, cancels the write and logs ``LATE``, with the missing count unchanged.
     - bench run ``test=latency`` (offsets 10 to 0), Murphi cycle model
     - passed (model, ``test=latency``)
   * - R3
     - Clearing ``ENABLE`` with reads in flight released them missing and left the missing count of their SIDs raised, so every later read of those SIDs was poisoned.
     - medium
     - Clearing ``ENABLE`` stops issues at once, while bursts are still accepted until the pseudo-channel has drained. ``cmd_ready`` rises again only after the drain, and RL changes only while the pseudo-channel is disabled and drained.
     - bench run ``test=disable``
     - passed (``test=disable``)
   * - R4
     - An asynchronous reset assertion that reaches the synchronous-reset flops inside their setup window can corrupt a register write.
     - medium
     - Each reset synchronizer keeps an asynchronously cleared pair of flops and adds two ordinary flops, so the assertion is synchronized too.
     - ``crossings`` (reset scheme) on the final netlist, not yet run. RTL simulation cannot show this case.
     - passed (``crossings`` at both levels)
   * - M1
     - Found by the Murphi message model: a spurious burst, such as one whose SID lanes were corrupted (group 8 has no parity), reaches a SID's head slot at exactly its ``SID_LATENCY`` and leaves unpoisoned with foreign data.
     - medium
     - None in the design, because the TSV word carries no sequence tag and group 8 no parity. The case is stated as undetected in "Sajama-RDP interface", section "Read issue and release".
     - Murphi message model (a variant without the waiver finds it in 576 states)
     - open, listed
   * - M2
     - Found by the Murphi message model: a spurious burst claims a head slot, which is poisoned as ``TIMING``, and the late genuine burst of that slot then claims the next slot at its exact ``SID_LATENCY`` and leaves unpoisoned.
     - medium
     - None, for the same reason as M1. Stated as undetected in the specification.
     - Murphi message model
     - open, listed
   * - M3
     - Found by the Murphi message model: a core die returns a burst for a refused issue after the pseudo-channel was enabled again, and the burst claims a new read's slot at its latency.
     - low
     - Release 1.1 adds the refusal hold-off in the top: ``cmd_ready`` stays low until a burst of the refused issue at any ``SID_LATENCY`` has been looked up, whatever firmware writes. Release 1.0 leaves the duty with firmware, which resets the core side. A burst later than any ``SID_LATENCY`` is still not detected, and the specification lists it.
     - Murphi message model with the hold-off at its smallest size (``make model``); ``make -C model model-no-holdoff`` and ``model-late-refused`` must reach the error; bench run ``test=refusal``
     - closed in release 1.1 for bursts at their latency (the model passes, and reaches the error without the hold-off); a later burst stays open, listed
   * - H1
     - A second refusal from an issue in cycles *c* + 1 to *c* + 4 clears ``ENABLE`` again in its own clear cycle, after a firmware write of ``ENABLE`` made in the first clear cycle or during the hold-off, so ``cmd_ready`` never rises where the table of outcomes said it would.
     - medium
     - The table's rows hold for a single refusal. The second-refusal row states that its clear overrides an earlier write and that a write in its own clear cycle wins, and the recovery text warns of it.
     - bench run ``test=refusal`` (second refusal on pseudo-channel 3, ``ENABLE`` written 1 and then 0 during the hold-off on pseudo-channel 4); a write that lands on one given cycle cannot be placed from the bench
     - fixed in the specification (``test=refusal`` passes)
   * - H2
     - An issue accepted in cycle *c* + 3, before ``cmd_ready`` falls, is appended before the refused burst's lookup. If firmware changes that SID's ``SID_LATENCY`` in between, the refused burst claims the slot at exactly the new latency and leaves unpoisoned.
     - medium
     - None in the top, because those issues were accepted at the pins before the refusal is known, and the partitions stay as released. The case is listed as the fourth undetected case, and firmware must not write ``SID_LATENCY`` between a refusal and the end of its hold-off.
     - Specification only
     - open, listed
   * - H3
     - A core reset that reaches the logic in cycles *c* + 1 to *c* + 3 drops the refusal before the register file sees it, so no hold-off, record or status follows, and firmware cannot know that it must wait.
     - medium
     - The rule to keep ``ENABLE`` clear for 256 cycles after ``CORE_IN_RESET`` reads 0 now holds after every core reset, unless the core dies were reset too, and the case is a row of the table of outcomes. The bench then found that a reset pulse in cycle *c* - 1 lets the refusal through instead, because a partition takes the reset one cycle after the top (1.0 behaves alike), so the row states both outcomes, and either is safe under the reset rule.
     - bench run ``test=refusal`` (core reset during the hold-off, and a reset pulse in cycle *c* that loses the refusal); the pulse in cycle *c* - 1 was seen in a probe run and is not one of the twelve runs
     - fixed in the specification (``test=refusal`` passes)
   * - H4
     - Firmware cannot tell release 1.1 from release 1.0, whose recovery after a refusal differs, because ``ID`` was unchanged and ``HOLD_OFF`` is set for only 214 ns.
     - medium
     - ``ID`` reads 0x5244_5002 in release 1.1.
     - bench run ``test=apb`` (``ID`` value)
     - fixed in release 1.1 (``test=apb`` passes)
   * - H5
     - "The refusal's cycle" in the table read as the issue cycle *c*, and writes of ``ENABLE`` that take effect in cycles *c* to *c* + 3 had no stated outcome.
     - low
     - The table names cycle *c* + 4 the clear cycle and states that a write in cycles *c* to *c* + 3 is overridden by the clear.
     - Specification only (the bench cannot place an APB write on a given core cycle)
     - fixed in the specification
   * - G1
     - A gated configuration register in ``core_clk`` takes data held from ``apb_clk``. Without the hold multiplexer, the synchronized request reaches the flop only through the gate's enable, and a crossing check that looks for a multiplexer sees an unqualified multi-bit path.
     - medium
     - The gate's enable is the synchronized request, as the multiplexer's select was, and sign-off ``crossings`` accepts a clock gate as the qualifier of held data. The gating rule names this case.
     - sign-off ``crossings`` on the top
     - passed (``crossings`` of both levels in ``make_signoff_6``)
   * - G2
     - A top gate whose enable comes from partition pins (record valid, event strobes) is checked at the gate's clock pin, ahead of the flops, with the gate's larger setup time, so the interface path loses margin against unchanged budgets.
     - medium
     - Registers that capture from partition pins or drive them are not gated (the record capture and the repair-map stations stay on the free clock), and the top's gated registers take their enables from top registers.
     - flat timing at func SS and FF, sign-off ``slack`` of the top
     - passed (sign-off ``slack`` of the top and flat timing in ``make_signoff_12``, every interface with at least +13.0 ps of setup at SS and +8.0 ps of hold at FF, after the top ECO's floors on the issue and fuse captures)
   * - G3
     - A gated register clocked one gate delay after its neighbours loses setup on the paths out of it and hold on the paths into it.
     - medium
     - The tree builder balances the gated branches: on the first gated layout the gated registers of a partition arrive at 293.7 ps and the others at 294.0 ps at SS. The gated registers take their data straight from registers, so hold repair needs more buffers, which the partition's repair is allowed.
     - sign-off ``slack`` of each level, power of the hold buffers in the breakdown
     - passed (``slack`` of both levels in ``make_signoff_12``, the gated registers timed in ``shift``; partition hold +7.4 ps in ``shift`` after the scan-input ECO)
   * - G4
     - The plan gave only the gross register power of the gated groups. A gate loads the tree with 2.19 fF, four flop clock pins, and the hold buffers that the gated data paths need are not counted, so the 15% goal is not shown to be reachable.
     - medium
     - The section "Power" gives the gates' count and the measured breakdown after gating, with the hold buffers and the clock tree, from sign-off ``power``.
     - sign-off ``power`` of each level, ``flow/scripts/power_breakdown.py``
     - passed (40.0 mW per partition, 175.5 mW for the block; plan, section "Power")
   * - G5
     - A gate whose test enable is wired to ``scan_mode`` instead of ``scan_en`` passes function and shift, and holds its flops in capture, so tester patterns fail and no check notices.
     - medium
     - Every gate's test enable is traced back to ``scan_en`` through buffers in both final netlists. The capture cycle itself is not simulated.
     - ``make check-test-enables`` (fails with one test enable tied low, ``make check-test-enables-bad``)
     - passed (528 and 92 gates in the netlists of ``make_signoff_6``, once the check also read the kit's clock inverters)
   * - G6
     - Nothing proves that the gated RTL keeps every register's next state of release 1.1. A gate of a register with a synchronous reset whose enable leaves out the reset escapes the bench unless the register is read after that reset.
     - medium
     - Each level's synthesized netlist is proved equal to the ungated RTL of release 1.1 by the equivalence checker, from free starting states. This removed two gates whose enables relied on invariants of the design (the repair-map stations and the record capture) and changed the strobe gate's enable to the exact condition.
     - ``make check-gating`` (fails with one gate always enabled, ``make check-gating-bad``)
     - passed on the synthesized netlists of both levels
   * - G7
     - With ``scan_en`` unknown, every closed gate passes an unknown clock, and a four-state run shows unknown data registers that the control outputs do not reveal.
     - medium
     - The locked bench and the four-state bench drive ``scan_en`` and ``scan_mode`` to 0 from time 0, and the four-state run uses the kit's gate model.
     - ``make check-xprop``
     - passed (``make_signoff_6``)
   * - G8
     - ``ICGx1`` cannot drive many flops: at SS its output slew passes the clock slew limit at about 18 flops.
     - low
     - No gate drives more than 8 flops directly except the error-log words, and the tree builder puts buffers below every gate.
     - sign-off ``clocks`` and ``electrical``
     - passed (``clocks`` and ``electrical`` of both levels in ``make_signoff_6``)
   * - G9
     - 15% of the 95.6 mW outside the macro figures is 14.3 mW, so 181.0 mW is a 15.3% cut, and the top's own share of the cut is 16.7%.
     - low
     - The section "Power" states that 181.0 mW is the goal as set, slightly more than 15%.
     - Specification only
     - fixed in the plan
   * - G10
     - In the first cycles after a core reset the APB handshake is unknown in a four-state simulation, because the APB reset reaches its registers later. An unknown enable gives an unknown clock edge, which the simulator takes as a load, so registers whose body had no load condition loaded: the error log's count rose four times before the first record, and RL, SID latency and interrupt enable lost their reset values. 11 of the 13 bench tests failed in the simulator, while the two-state runs and the equivalence proof passed.
     - medium
     - The registers behind the seven gates whose enables come from the handshake repeat their load condition, as the plan's gating rules now say. Silicon is unchanged, since for either value of an enable the gated register holds or loads exactly as in release 1.1.
     - the simulator's four-state runs of all 13 bench tests, the latency run of ``make check-targets``, ``make check-gating``
     - passed (13 of 13 tests, the latency run and ``check-gating`` in ``make_signoff_6``)
