make_signoff_13: release 1.4
============================

``make signoff`` ran end to end on commit ``701bd3d`` in a fresh clone with an empty build folder and an empty HOME, in 58 minutes.
The design commit ``3c59836`` changes only the APB slave of the top: an access that an APB reset finds passed to the core side is not issued again after the reset and ends with PSLVERR.
A trial run of ``make signoff`` on commit ``018f3ba`` (the same RTL, with the bench of release 1.3) gave the same layouts and figures to the last digit, and ``make handoff`` on its databases passed.

The partition's RTL and scripts are unchanged, and it came out as in ``make_signoff_12`` to the last digit.
The top was synthesized and laid out again, so its placement differs from release 1.3.
Before its ECO, flat timing of the base layout missed ``cmd-in`` setup by 6.2 ps at SS and used slightly more than the budgets of ``map_valid``, ``map_sel`` and ``phy``.
The ECO set its floors from that run, and its setup repair and the strengthened cells closed every one, so that no capture needed a hold buffer this time.

::

    eco: before, setup -16.1 ps, hold 7.0 ps
    eco: hold floor 21.1 ps, capture setup floor 6.1 ps
    eco: 0 hold buffers put in front of 0 issue and fuse captures, 0 drivers swapped
    eco: 6 cells strengthened on the paths of 5 partition pins near their budget
    figures: ... power_mw=39.889 period_ns=0.833 setup_slack_ns=0.01401 hold_slack_ns=0.007391 timed_endpoints=27568 ...
    SIGNOFF PASS rdp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=174.53 period_ns=0.833 setup_slack_ns=0.03825 hold_slack_ns=0.009717 timed_endpoints=33070 ...
    SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: cmd-in              21.71 /   32.24    152.96 /    8.43   5728.71 /   32.24   5859.96 /    8.43
    flat timing: PASS
    shift timing: PASS, the scan inputs of all 5882 scan flops have setup and hold checks
    shift timing: PASS, the scan inputs of all 5686 scan flops have setup and hold checks
    bench: PASS, 17 tests
    targets: FAIL utilization: partition 50.35%, not within 0.5 points of 52.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_12`` (release 1.3)
     - ``make_signoff_13`` (release 1.4)
   * - Partition setup, hold
     - +14.0 ps, +7.4 ps
     - +14.0 ps, +7.4 ps
   * - Top setup, hold
     - +30.5 ps, +8.7 ps
     - +38.3 ps, +9.7 ps
   * - Flat ``cmd-in`` setup at SS, hold at FF
     - +13.0 ps, +8.0 ps
     - +21.7 ps, +8.4 ps
   * - Top cells, SLVT share of the top
     - 30,627, 13.8%
     - 28,442, 6.1%
   * - Power, partition and whole block
     - 39.89 mW, 174.84 mW
     - 39.89 mW, 174.53 mW
   * - IR drop, partition and top
     - 0.35%, 1.21%
     - 0.35%, 1.21%

``make handoff`` on this run's databases passed its check of the views, worst 0.45 ps at SS, 0.30 ps at TT and 0.39 ps at FF (``handoff_1_4.txt``).
``make release`` on the same databases gave ``SIGNOFF PASS`` with ``--release`` for ``rdp_channel`` (29 checks) and ``rdp_top`` (30 checks), records compared (``release_7.txt``).
Every own check passed except the utilization of ``signoff/pending``, so ``make signoff`` ended with exit 2 from the checks.
The gating proof took the diffs of both reset repairs (``2dd9e6c`` and ``3c59836``) into its release 1.1 reference and passed at both levels.
The mutation run of the top left the survivors of ``make_signoff_12``, 25, 96 and 103, at 96.7% of all mutants and 90% of the control draw.
The partition's and the top's ``lock`` checks passed, with the locked limits beside the clone.
The bench list of ``signoff run`` was left as it was, without ``apb_reset_write`` and the other reset tests, because its gate simulation and mutants rerun every test in it and the list already takes 112 s against the 40 s above which sign-off notes that they grow slow. These tests run in ``make check-bench``.
