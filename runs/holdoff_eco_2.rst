holdoff_eco_2: the ECO stage with held nets and clear partition clock feeds
===========================================================================

These runs follow ``holdoff_eco_1``, whose stage left the flat timing of the ``cmd_*`` inputs 0.7 ps short at func SS.
There the budget's reference register had moved because the clock of ``u_channel_0`` arrived 0.4 ps later, and that came from new wires beside its clock feed.
Reading the routes of that run (the released and the patched DEF, net by net) showed two more things: the new net ``holdoff_n05479`` ran one M4 track from ``partition_clock_delay_0_2_net`` and others two to five M6 tracks from ``clknet_leaf_0_core_clk``, and the router had rewired about 40 untouched nets beside the patch, neighbouring clock leaves among them.

All runs below were made in the working tree on the released top of a fresh build of commit ``2866931`` (the same layout as ``make_signoff_3``, whose record the release run of ``rdp_top`` matched, ``release_2.rst``).
Each was judged by ``signoff run --only slack`` on its layout and by ``make flat-timing`` on that run's export and on the partition's export from the release run of ``rdp_channel``.
"Old nets rewired" counts the 1.0 nets whose routing in the DEF differs after the stage, those whose pins the patch changed included; sign-off's ``nets_rerouted`` also counts the new nets.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Run 4: feeds kept clear, router free
     - Run 5: untouched nets held as well
     - Run 6: and leaf buffers beside their copies (``dba9413``)
   * - What changed from the run before
     - Empty tracks beside the partition clock feeds blocked while routing (192 strips on M4 to M7); new cells 3 um from the feed buffers; rounds until the patched ends meet the 10 ps margins
     - Every net that a round does not route held (marked special) apart from nets with M1 to M4 wiring within 1 um of a new cell; clock nets held everywhere; strips cut two pitches clear of any other shape (90 strips)
     - Each new leaf buffer placed beside the leaf buffer it copies instead of among its flops
   * - Rounds, router violations
     - 2, 0
     - 2, 0
     - 2, 0
   * - Old nets rewired
     - 494
     - 413
     - 417
   * - Clock nets rewired
     - the three parents of the new leaves, eight neighbouring leaves, the tree nets ``clknet_1_0__f``, ``clknet_1_1__f`` (level 1), ``clknet_4_1_0`` and ``clknet_8_11__f``, the leaves that feed ``u_channel_0`` and ``u_channel_1`` and the feed net ``partition_clock_delay_1_1_net``
     - the three parents of the new leaves
     - the three parents of the new leaves
   * - ``clknet_leaf_0_core_clk`` (feeds ``u_channel_0``), flow extraction; 1.0 has 3.917 fF
     - 4.141 fF
     - 3.957 fF
     - not read
   * - Sign-off ``slack``, worst setup (SS) / hold (FF)
     - +23.9 / +6.8 ps
     - +23.1 / +7.2 ps
     - +23.2 / +7.8 ps
   * - Flat ``cmd-in`` setup, func SS
     - 0.0 ps, printed to 0.1 ps without a sign (so between 0 and +0.05 ps); passed
     - -0.6 ps; failed
     - -0.53 ps; failed
   * - Reference of the top budgets: mean, late arrival of the chosen register
     - 414.4, 444.5 ps
     - 414.2, 444.9 ps
     - 414.2, 444.8 ps
   * - Mean clock arrival in ``u_channel_0`` (1.0: 430.8 ps)
     - 431.3 ps
     - 430.9 ps
     - 430.9 ps
   * - Mean clock arrival of the 2,104 output-stage registers (1.0: 384.1 ps)
     - 385.1 ps
     - 385.1 ps
     - 385.1 ps

Two trials between runs 4 and 5 did not finish as layouts.
Holding nets by copying each held wire into special wiring left 257,606 cut shorts, because the router reads a special net's ordinary wire as well, so each held via stood twice; marking the nets special is enough.
The first held run left 14 violations, all between held wires and the keep-out strips (shorts where a strip of one feed net crossed another feed net, and corner and end-of-line spacing at strip ends); the strips were then cut two pitches clear of every other shape.

The held-net check stops the stage when the router changed a held net.
Run once on a bad input (the released top, every net held, the wire of ``clknet_leaf_0_core_clk`` taken off before the release), it stopped with ``the router changed 1 held nets: clknet_leaf_0_core_clk``.

Reading
-------

Run 4 passed flat timing, but its layout shows why: the strips, which the router treats as obstructions, met wires of the feed nets themselves, and the router resolved that by rerouting the level-1 clock trunks and two partition feeds.
The partition clocks moved, the reference register changed, and the new one happened to have an earlier late arrival.
That is the opposite of what the strips were for, so the stage was changed to hold every untouched net instead, and run 4 was not kept.

Runs 5 and 6 leave every clock net of 1.0 as it was except the three parents that take the new leaf buffers, and the clock of ``u_channel_0`` comes back to within 0.1 ps of 1.0.
The reference still moves: the mean over all 29,165 registers rises from 414.0 ps to 414.2 ps, and the register nearest it has a late arrival of 444.8 ps instead of 444.1 ps.
Most of the rise comes from the 2,104 output-stage registers, whose mean arrival is 1.0 ps later than in 1.0 in all three runs.
Run 6 tested whether the added branches of the three parent nets cause it, by moving the new leaf buffers next to their copies; the output-stage figure did not change, and runs 7 and 8 below found the cause in the buffers' pins.
The chosen register's late arrival lay 30.1 to 30.7 ps above its midway arrival in these runs, so the outcome on this interface turns on which register lies nearest the mean, by hundredths of a picosecond.
The 0.2 ps that release 1.0 keeps there is below that spread; only the capture paths of the ``cmd_*`` inputs, outside the patched cones, could give it real margin.

Runs 7 and 8
------------

To find where the output-stage registers lost their 1.0 ps, every register's clock arrival was dumped from the flat timing session at func SS (a copy of ``flow/scripts/flat_timing.tcl`` that writes the arrivals and stops, outside the repository) for release 1.0 and for run 6, and compared register by register.
In run 6 the top's registers arrived 0.9 ps later on average and 1,769 of them more than 0.5 ps later, up to 9.6 ps (``phy_data`` of channel port 0), while the partitions moved by 0.1 ps at most.
The three parent nets that took the new leaf buffers had gained the load: ``clknet_8_5__f_core_clk`` went from 12 to 17 sinks and from 7.99 to 9.92 fF of wire, about 6 fF more in all on a load of about 18 fF, and every leaf on it is later by that much.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - Run 7: one new leaf per parent net
     - Run 8: and the held clock nets keep their spacing (committed, ``147763c``)
   * - What changed from the run before
     - Each parent net takes one new leaf at most: 3 leaves of 8, 40 and 16 sinks, the two larger on BUFx16f (slew 37.6 and 25.3 ps at SS)
     - The first track beside every held clock net with a non-default rule blocked while routing, and tracks one to five beside the partition feeds (up to 1,689 strips), because the router keeps no non-default spacing to a held net; violations against the strips counted apart
   * - Rounds, router violations
     - 3, 0
     - 2, 0 (77 against the strips, which go with them)
   * - Old nets rewired; clock nets rewired
     - 428; the three parents
     - 425; the three parents
   * - ``clknet_leaf_0_core_clk``, flow extraction (1.0: 3.917 fF)
     - 4.442 fF: a new net one M6 track away for 3.2 um
     - 3.936 fF
   * - Sign-off ``slack``, worst setup (SS) / hold (FF)
     - +27.5 / +6.8 ps
     - +27.6 / +6.7 ps
   * - Flat timing, func SS ``cmd-in`` setup
     - +0.53 ps; passed
     - +0.71 ps; passed (1.0: +0.20 ps in the same session)
   * - Reference: mean, late arrival of the chosen register
     - 414.2, 443.8 ps
     - 414.1, 443.5 ps
   * - Clock arrival against 1.0, top registers: mean, largest, count over 0.5 ps
     - +0.59, +5.1 ps, 862
     - +0.50, +5.0 ps, 772
   * - Clock arrival against 1.0, partitions 0 to 3
     - +0.69, +0.06, 0.00, 0.00 ps
     - +0.04, +0.01, 0.00, 0.00 ps
   * - Mean arrival of all registers against 1.0
     - +0.21 ps
     - +0.05 ps
   * - Worst hold of the flat assembly at FF (internal, TSV)
     - +6.81, +7.64 ps
     - +6.71, +7.53 ps

Run 8 moves the clocks of release 1.0 less than any run before it, and it is the stage as committed.
Its flat timing passes on every interface in both modes and corners.
The ``cmd-in`` margin of +0.71 ps still rests on which register lies nearest the mean (its late arrival lies 29.4 ps above its midway, where run 6's lay 30.6 ps), so that interface stays the thinnest of the assembly, as it was in 1.0.
The top's registers still arrive 0.5 ps later on average, from the pins of the three new leaf buffers on their parents; the hold of the top at FF is about 2 ps lower than in 1.0 (+6.7 against +8.8 ps at sign-off) and positive everywhere.
