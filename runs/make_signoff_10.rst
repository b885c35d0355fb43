make_signoff_10: the reset repairs and the gated registers timed in shift
=========================================================================

``make signoff`` ran end to end on commit ``6b6e0b6`` in a fresh clone with an empty build folder and an empty HOME, in 59 minutes.
The commit holds the reset repairs of the partition output register and the APB slave, the three bench tests that find them, and the ``shift`` constraints that hold the scan flops' own enables instead of the ``scan_en`` port.
Both levels were synthesized and laid out again from the RTL.

Both levels gave ``SIGNOFF PASS``, but the partition's setup and the top's hold missed their section-1 margins, and flat timing, ``check-gating`` and ``check-targets`` failed:

::

    figures: ... power_mw=39.889 period_ns=0.833 setup_slack_ns=0.009345 hold_slack_ns=0.007389 timed_endpoints=27568 ...
    SIGNOFF PASS rdp_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=174.84 period_ns=0.833 setup_slack_ns=0.038712 hold_slack_ns=0.001816 timed_endpoints=33066 ...
    SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: FAIL, shift SS did not finish (exit 1), ...
        Error: flat_timing.tcl, 275 invalid command name "get_cells"
    flat timing: FAIL, func FF cmd-in misses hold by 4.38 ps
    flat timing: FAIL, func SS phy uses 405.3 ps of the partition budget of 400.0 ps
    equiv rdp_channel: FAIL (exit 1), see ... (the proof's log under build/equiv/gating_rdp_channel)
    shift timing: PASS, the scan inputs of all 5882 scan flops have setup and hold checks
    shift timing: PASS, the scan inputs of all 5685 scan flops have setup and hold checks
    bench: PASS, 16 tests

The partition has 528 more timed endpoints than in ``make_signoff_9`` (27,568 against 27,040), the scan inputs of its gated registers in ``shift``.
Its ``lock`` check did not apply, because the clone had no copy of the locked limits beside it.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
   * - Partition setup +9.3 ps against the +10 ps margin, on ``scan_in[7]``
     - The scan-input ECO saw 15.6 ps there on the flow's extraction, and kept every port buffer under 20 ps as it was
     - The ECO gives an input under 20 ps of func setup the LVT cell of its port buffer where shift hold stays 8 ps or more (``d568e84``); sign-off's ``slack`` on the trial gave +14.0 ps of setup and +7.4 ps of hold
   * - Top hold +1.8 ps, flat ``cmd-in`` hold -4.38 ps, on the issue captures of channel 2
     - The ECO's floors of 26 ps hold and 20 ps setup were fixed numbers set on an earlier layout, and on this one they refused every buffer on channel 2
     - The ECO takes its floors from flat timing of the base layout (``890792e``)
   * - Flat ``phy`` budget 405.3 of 400 ps, on ``phy_missing[0]`` of channel 3
     - The first station of the release count sits about 200 um west of the partition, behind a weak buffer, and top timing alone has 193 ps of slack there
     - The ECO strengthens the top cells on the worst path of each pin within 10 ps of its budget (``890792e``)
   * - Flat timing stopped in ``shift``
     - The partition constraints' shift branch now names the scan flops with ``get_cells``, which the flat run's reader of the budgets did not stub
     - Stubbed (``464c3c4``), and a trial then found the partitions' ``scan_en`` over its 4 ns budget in ``shift``, so ``scan_en`` takes the through budget of ``scan_in`` (``a1c1510``)
   * - ``check-gating`` not equivalent on the partition
     - The reference RTL of release 1.1 lacks the reset repairs, which change function
     - The reference takes the repairs' diff from the history (``001c0b5``)

Utilization failed at 50.35% as in ``signoff/pending``, and the scan, four-state, test-enable, mutant and bench checks passed.
The top's shift checks found every one of its 5,685 scan flops timed, and partition ``shift`` hold at FF was +7.4 ps with the gated registers included.
