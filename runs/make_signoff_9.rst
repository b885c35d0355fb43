make_signoff_9: release 1.2 rebuilt on a replaced machine
==========================================================

``make signoff`` ran end to end on commit ``671103e`` in a fresh clone with an empty build folder and an empty HOME, on a machine that had been replaced since ``make_signoff_8`` and started with no cached results.
The design files of ``671103e`` are those of ``0ac9f54``, so the run checks that the committed files alone rebuild release 1.2.
It took 50 minutes.

Every figure came out as in ``make_signoff_8``, to the last digit of the sign-off records:

::

    eco: scan_in[2] shift hold 5.0 -> 6.3 ps
    figures: ... power_mw=39.983 period_ns=0.833 setup_slack_ns=0.01738 hold_slack_ns=0.005482 ...
    SIGNOFF PASS rdp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=175.45 period_ns=0.833 setup_slack_ns=0.031673 hold_slack_ns=0.008888 ...
    SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: cmd-in              15.87 /   57.70    147.88 /    6.23   5725.36 /   56.02   5856.32 /    7.54
    flat timing: scan                53.45 /   42.29    223.99 /    5.69   5556.13 /   42.29   5725.63 /    7.00
    targets: FAIL utilization: partition 50.27%, not within 0.5 points of 52.0%

The own checks gave the results of ``make_signoff_8``.
Flat timing, scan (37 chains), four-state reset, equivalence, gating and test enables, the mutant tests, their bad runs and the bench (13 tests) passed, and ``check-targets`` failed only on the utilization of ``signoff/pending``, so ``make signoff`` ended with exit 2 from the checks as before.

``make release`` and ``make handoff`` were not run again on these databases, because they hold the design of ``make_signoff_8``, on which both passed (``release_5.rst``, ``handoff_1_2.txt``).
