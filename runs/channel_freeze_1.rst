channel_freeze_1: partition resized to 52%
==========================================

The first routed partitions (``channel_route_1`` and ``channel_route_2``) held about 6,021 um² of standard cells and macros on a core of 81.38 x 134.19 um, which is 55.5% against the 52% target.
The core was widened to 86.4 um (1,600 sites), and the die of the top grew with it from 383.9 to 403.2 um, on a partition pitch of 91.584 um.
Nothing else changed: same RTL, constraints and scripts.

The partition was rebuilt from the floorplan with ``make route-channel views-channel``, which took 2.5 minutes, and then signed off with ``--record``.

.. code-block:: text

   report: 6_final setup WNS 32.5 ps, TNS 0.0 ps
   report: 6_final hold WNS 8.5 ps, TNS 0.0 ps
   figures: ... die_area_um2=11833 core_area_um2=11594 cell_area_um2=4160.3 ... power_mw=44.152
            setup_slack_ns=0.034006 hold_slack_ns=0.008463
   SIGNOFF PASS rdp_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``channel_route_2``
     - ``channel_freeze_1``
   * - Core (um)
     - 81.38 x 134.19
     - 86.4 x 134.19
   * - Utilization (sign-off)
     - 55.5%
     - 52.4%
   * - Setup slack, SS (sign-off)
     - +38.9 ps
     - +34.0 ps
   * - Hold slack (sign-off)
     - +15.8 ps
     - +8.5 ps
   * - IR drop (limit 0.5%)
     - 0.42%
     - 0.45%
   * - Verdict
     - FAIL (coverage, mutants and gate simulation, on the bench of that time)
     - PASS

The wider core lengthens the M5 straps between the partition's power pins, which raised the drop by 0.03 points, and hold at FF fell by 7 ps where the hold buffers spread out.
Both are inside their limits, but the IR margin inside the partition is now 0.05 points.
The figures through the SRAMs rest on the abstract macro models and are estimates.
