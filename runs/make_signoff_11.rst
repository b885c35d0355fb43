make_signoff_11: the fixes of make_signoff_10
==============================================

``make signoff`` ran end to end on commit ``a1c1510`` in a fresh clone with an empty build folder and an empty HOME, in 60 minutes.
The commit adds to ``make_signoff_10`` the LVT port buffer for scan inputs under the setup floor, the top ECO's floors from flat timing of the base layout, the strengthening of paths of partition pins near their budget, the partition's ``scan_en`` budget in ``shift``, the stubs of the flat run's budget reader and the repaired reference of ``check-gating``.
The partition and the top's base layout came out as in ``make_signoff_10``, so only the ECOs differ.

::

    eco: scan_in[7] made faster, shift hold 16.7 -> 14.7 ps
    eco: hold floor 26.0 ps, capture setup floor 5.5 ps
    eco: 25 hold buffers put in front of 26 issue and fuse captures
    eco: u_channel_3/phy_missing[0] needs 28.2 ps, 4 top cells on its worst path
    figures: ... power_mw=39.889 period_ns=0.833 setup_slack_ns=0.01401 hold_slack_ns=0.007391 ...
    SIGNOFF PASS rdp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=174.84 period_ns=0.833 setup_slack_ns=0.027766 hold_slack_ns=0.008748 ...
    SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: cmd-in               9.48 /   64.38    149.12 /    6.94   5716.48 /   64.38   5856.12 /    6.94
    flat timing: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_10``
     - ``make_signoff_11``
   * - Partition setup, hold
     - +9.3 ps, +7.4 ps
     - +14.0 ps, +7.4 ps
   * - Top setup, hold
     - +38.7 ps, +1.8 ps
     - +27.8 ps, +8.7 ps
   * - Flat ``cmd-in`` setup at SS, hold at FF
     - +22.4 ps, -4.4 ps
     - +9.5 ps, +6.9 ps
   * - Flat ``phy`` budget, top's part
     - 405.3 of 400 ps
     - under 400 ps, no pin within 10 ps
   * - Flat timing in ``shift``
     - stopped
     - passed, with the partitions' ``scan_en`` timed

Every own check passed except utilization (50.35%, pending), and ``make handoff`` passed on these databases.
The flat ``cmd-in`` setup of +9.5 ps on ``g_channel[0].u_port.issue_dropped[1]`` stayed under the +10 ps margin: the ECO had given it an SLVT buffer, which its floors put at +12.9 ps.
A buffer is too coarse a step for these captures, and the next commit searches the buffer together with the threshold voltage of the capture's own driver (``make_signoff_12``).
