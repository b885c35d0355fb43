Hold margins of release 1.2
===========================

The layouts of ``make_signoff_7`` (partition run 14, top run 9) met every sign-off check, but three hold margins stayed under +5 ps at FF: the partition in ``shift`` (+4.4 ps), and the ``cmd_*`` (+1.3 ps) and ``fuse_*`` (+1.4 ps) inputs in flat timing.
Both are now closed by scripted ECOs on the routed databases, the partition's as a new variant ``eco``, and the layouts before the ECOs are unchanged.
The figures below come from the same routed databases, timed by ``signoff run --only slack`` on each ECO variant and by ``make flat-timing`` on those exports.

Partition scan inputs
---------------------

In ``shift`` every input has a minimum delay of 0 against a reference register behind a clock gate, and each scan input reaches its first flop through a port buffer, the delay buffer of run 14 and one hold cell.
OpenROAD on the sign-off export of ``make_signoff_7``, with the partition's constraints in each mode, gave the window of each scan input and of each cell size on its path.
Two inputs were under the margin, not one, since sign-off reports only the worst.

.. list-table::
   :header-rows: 1

   * - Input, cell changed
     - Shift hold at FF (ps)
     - Func setup at SS (ps)
   * - ``scan_in[2]``, as routed
     - +4.38
     - +35.78
   * - ``scan_in[2]``, port buffer ``BUFx2`` to ``HB1xp67``
     - +5.54
     - +32.06
   * - ``scan_in[2]``, delay buffer ``BUFx2`` to ``HB1xp67``
     - +13.15
     - +8.49
   * - ``scan_in[2]``, hold cell ``HB2xp67`` to ``HB3xp67``
     - +14.30
     - +9.42
   * - ``scan_in[1]``, as routed
     - +4.79
     - +40.99
   * - ``scan_in[1]``, port buffer ``BUFx2`` to ``HB1xp67``
     - +5.84
     - +37.52

Every step that hold repair can take there costs over 25 ps of func setup, and only the port buffer swapped for the smaller delay cell moves hold by about 1 ps.
That cell is narrower than ``BUFx2``, so it fits the same place, and only its two nets are routed again.
The ECO (``make eco-channel``, ``flow/scripts/channel_eco.tcl``) times func at SS in one session and lists the inputs that keep 20 ps of setup with the slower cell, then times ``shift`` at FF in a second session and swaps the port buffer of each listed input under 8 ps.

::

    eco: scan_in[4] setup 17.5 ps, 11.6 ps with HB1xp67_ASAP7_75t_R
    eco: scan_in[2] setup 35.4 ps, 31.5 ps with HB1xp67_ASAP7_75t_R
    eco: 5 scan input buffers may be slowed
    eco: scan_in[2] shift hold 5.0 -> 6.3 ps
    eco: scan_in[1] shift hold 5.2 -> 6.4 ps
    eco: scan_in[0] shift hold 7.3 -> 8.8 ps
    eco: 3 scan input buffers slowed
    eco: 6 nets to route again

Sign-off's ``slack`` on the variant (partition run 16) passed 36 of 36 items with setup +17.38 ps (unchanged, ``scan_in[4]``) and hold +5.48 ps.

The partition's views change with it, and a top synthesized against the new views came out as a different netlist (top run 13).
Its placement left the top at +6.1 ps of setup and +2.9 ps of hold before the ECO, with most issue captures too short of setup for any hold buffer, so it was not kept.
The top is therefore synthesized, placed and routed against the views of the base layout (``build/rdp_channel/views_base``), which differ from the ECO's only in the three scan inputs' arcs, and it is signed off against the ECO's views.

Issue and fuse inputs
---------------------

Flat timing counts each top input from a partition's TSV capture flop, derated early through the top's trunk and the partition's tree, while the capture flop is derated late through the top's tree, so flat hold at FF is lower than the top's own.
OpenSTA on the top's routed run 9 (its own timing) and ``make flat-timing`` on its export gave that difference per capture flop.

.. list-table::
   :header-rows: 1

   * - Capture flops
     - Top hold at FF (ps)
     - Flat hold at FF (ps)
     - Difference (ps)
     - Flat setup at SS (ps)
   * - channel 0, 8 flops
     - 18.2 to 21.0
     - 1.9 to 4.9
     - 16.0 to 16.5
     - 41.9 to 45.7
   * - channel 1, 8 flops
     - 26.4 to 28.7
     - 10.1 to 12.2
     - 16.2 to 16.5
     - 19.4 to 26.1
   * - channel 2, 8 flops
     - 21.5 to 25.3
     - 2.6 to 6.2
     - 18.4 to 19.8
     - 38.4 to 54.3
   * - channel 3, 8 flops
     - 20.2 to 30.1
     - 1.3 to 12.4
     - 17.7 to 19.2
     - 42.0 to 60.1
   * - fuse pipe, 59 flops
     - 18.8 and up
     - 1.4 and up
     - 17.4 to 18.8
     - 187.6 and up

The flops with the least flat hold are not those with the least flat setup, so a single floor on the issue inputs, as in top runs 9 to 11, could not give both.
The ECO now keeps the issue inputs' hold buffers while they hold 26 ps at FF in its own timing (5 ps of margin, 20 ps for the largest difference and 1 ps for extraction), and puts a ``BUFx2`` in front of each issue or fuse capture still under 26 ps, at most two, unless that leaves it under 20 ps of setup at SS in its own timing, which flat timing reads up to 7 ps lower.

::

    eco: 0 hold buffers removed and 0 made smaller on the issue inputs
    eco: g_channel[0].u_port.issue_dropped[1]$_DFF_P_/D hold 18.2 -> 29.7 ps, setup 26.1 ps
    eco: g_channel[2].u_port.issue_dropped[0]$_DFF_P_/D kept at hold 25.0 ps, a buffer would leave setup 16.5 ps
    eco: u_fuse_pipe.station_addr[0][1]$_DFF_P_/D hold 18.7 -> 30.0 ps, setup 229.7 ps
    eco: 25 hold buffers put in front of 27 issue and fuse captures

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 9
     - Top run 12 (ECO floor 26 ps)
   * - Sign-off setup, hold
     - +35.2 ps, +8.5 ps
     - +31.7 ps, +8.9 ps
   * - Flat ``cmd_*`` setup at SS
     - +19.4 ps
     - +15.9 ps
   * - Flat ``cmd_*`` hold at FF
     - +1.3 ps
     - +6.2 ps
   * - Flat fuse hold at FF
     - +1.4 ps
     - +7.9 ps
   * - Flat ``cmd_*`` and fuse hold at FF in ``shift``
     - +2.6 ps, +2.8 ps
     - +7.5 ps, +9.2 ps
   * - Flat scan hold at FF, ``func`` and ``shift``
     - +5.6 ps, +7.0 ps
     - +5.7 ps, +7.0 ps

Flat timing of top run 12 with partition run 16 passed every interface and every partition budget in both modes at SS and FF, with no setup under +15.9 ps and no hold under +5.7 ps.

Hand-off check
--------------

``make handoff`` had failed its check of the top's SS view on ``irq_error`` by 3.9 ps.
The view stores an output's own wire, from its last buffer to the pin, as the pin's capacitance, and its clock-to-output tables start at that load, which a reading tool adds to the net's load.
The check read the tables at the external 4 fF alone, 1.09 fF short on ``irq_error`` (about 3.5 ps per fF at SS).
Read at the load plus the pin's capacitance, the SS view is within 0.72 ps of the layout's timing, TT within 0.48 ps and FF within 0.41 ps, and the fast view against the slow timing still fails by 233 ps.
