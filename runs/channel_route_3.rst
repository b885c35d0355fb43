channel_route_3: partition rebuilt for the latency check, the boundary budgets and a denser grid
===============================================================================================

Three changes took the partition through the flow again, from synthesis:

- The SID latency check is always on (review finding R1), which removes the register that gated it.
- The scan ports and, in ``shift``, the TSV lanes are budgeted as the top pin's budget plus the band (550 ps for scan in ``func``), where the scan outputs had 400 ps and could take up to 408 ps inside.
- The M5 straps, which are the partition's supply pins, moved from a 5.4 um to a 2.7 um pitch, because ``ir`` read 0.45% against the 0.5% share in ``channel_freeze_1``.

``make route-channel views-channel`` took 3 minutes.
Global route ran with no overflow, with M5 at 34% of its capacity after the denser straps, and detailed routing ended with no violation.

.. code-block:: text

   report: 4_cts slow setup 49.9 ps, hold 13.2 ps
   report: 5_1_grt slow setup 12.1 ps, hold 48.0 ps
   report: 6_final setup WNS 19.0 ps, TNS 0.0 ps
   report: 6_final hold WNS 17.2 ps, TNS 0.0 ps

The worst setup path is a ``cfg_sid_latency`` input into ``expected_time`` (the latency subtraction), at +19.0 ps on the flow's parasitics.
The scan outputs now leave the partition about 158 ps after its reference, against 258 ps that their budget allows inside.

A sign-off run on this layout, with the bench as it stood while its new checks were being written, passed:

.. code-block:: text

   figures: ... synth_cells=21795 ... cell_area_um2=4149.7 ... power_mw=44.267 ... setup_slack_ns=0.02032 hold_slack_ns=0.015371
   SIGNOFF PASS rdp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``channel_freeze_1``
     - ``channel_route_3``
   * - Synthesized cells
     - 21,842
     - 21,795
   * - Placed cells (no taps, no fill)
     - 28,769
     - 28,532
   * - Setup slack, SS (sign-off)
     - +34.0 ps
     - +20.3 ps
   * - Hold slack (sign-off)
     - +8.5 ps
     - +15.4 ps
   * - IR drop, VDD and VSS (limit 0.5%)
     - 0.45%, 0.43%
     - 0.39%, 0.36%
   * - Power (sign-off, workload)
     - 44.2 mW
     - 44.3 mW
   * - Verdict
     - PASS
     - PASS

The denser straps took less off the drop than the halved rail span suggested (0.39% for an expected 0.3%), so the rest sits in the via stacks from M2 to M5, which take one cut each on the 18 nm rails.
The figures that count are those of the clean ``make signoff`` run, recorded in ``runs/signoff.csv``.
