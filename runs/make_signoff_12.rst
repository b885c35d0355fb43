make_signoff_12: release 1.3
============================

``make signoff`` ran end to end on commit ``4dee55d`` in a fresh clone with an empty build folder and an empty HOME, in 58 minutes.
The commit adds to ``make_signoff_11`` the top ECO's search of the capture buffer together with the threshold voltage of the capture's own driver, with 1.5 ps of hold and 6 ps of setup over the flat margins.
The partition and the top's base layout came out as in ``make_signoff_10`` and ``make_signoff_11``, and the top ECO set the same floors as on the trial (26.5 ps of hold and 9.5 ps of setup in its own timing).

::

    eco: hold floor 26.5 ps, capture setup floor 9.5 ps
    eco: 30 hold buffers put in front of 28 issue and fuse captures, 11 drivers swapped
    eco: 5 cells strengthened on the paths of 3 partition pins near their budget
    figures: ... power_mw=39.889 period_ns=0.833 setup_slack_ns=0.01401 hold_slack_ns=0.007391 timed_endpoints=27568 ...
    SIGNOFF PASS rdp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=174.84 period_ns=0.833 setup_slack_ns=0.030459 hold_slack_ns=0.008748 timed_endpoints=33066 ...
    SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: cmd-in              13.03 /   70.23    145.70 /    7.95   5720.03 /   70.23   5852.70 /    7.95
    flat timing: PASS
    shift timing: PASS, the scan inputs of all 5882 scan flops have setup and hold checks
    shift timing: PASS, the scan inputs of all 5685 scan flops have setup and hold checks
    bench: PASS, 16 tests
    targets: FAIL utilization: partition 50.35%, not within 0.5 points of 52.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_9`` (release 1.2)
     - ``make_signoff_11``
     - ``make_signoff_12``
   * - Partition setup, hold
     - +17.4 ps, +5.5 ps (gated registers untimed in ``shift``)
     - +14.0 ps, +7.4 ps
     - +14.0 ps, +7.4 ps
   * - Top setup, hold
     - +31.7 ps, +8.9 ps
     - +27.8 ps, +8.7 ps
     - +30.5 ps, +8.7 ps
   * - Flat ``cmd-in`` setup at SS, hold at FF
     - +15.9 ps, +6.2 ps
     - +9.5 ps, +6.9 ps
     - +13.0 ps, +8.0 ps
   * - Flat worst hold of any interface
     - +5.7 ps (scan)
     - +6.9 ps (``cmd-in``)
     - +8.0 ps (``cmd-in``, scan and fuse within 0.05 ps)
   * - Power, partition and whole block
     - 39.98 mW, 175.45 mW
     - 39.89 mW, 174.84 mW
     - 39.89 mW, 174.84 mW

Every own check passed except the utilization of ``signoff/pending``, so ``make signoff`` ended with exit 2 from the checks.
IR drop was 0.35% in the partition and 1.21% in the top.
The mutation run of the top left three survivors, 25, 96 and 103; 103 is the change that ``tests/mutants`` labels 102, and the change labelled 109 was not drawn this time.
The partition's ``lock`` check passed here, with the locked limits beside the clone.
