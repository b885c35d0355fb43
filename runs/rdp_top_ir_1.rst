rdp_top_ir_1: where the top's drop accrued, and the grid that replaced it
=========================================================================

Sign-off ``ir`` of ``rdp_top_freeze_1`` failed at 5.19% on VDD and 5.98% on VSS against the top's share of 2.5%.
The worst node was where each partition's 44 mW enters the top grid, and the top's own cells saw 1.88% and 1.74%.

Method
------

Sign-off's IR script was run again by hand on the sign-off database of that run, with the same instance powers, layer resistances and solver, and with the solver's drop map dumped for each layer in 10 um bins.
For each candidate grid the top's supply wires were removed, the signal wires taken off (they block new straps and do not change the drop), the candidate grid built by the same PDN commands, and the bumps fed over every strap of the rail under each 16 um pad, every 3 um along it.
With one feed point per pad on its single strap, as sign-off had it, the first grid read 5.19% on VDD; with the pad fed over its strap it read 4.52%.
All figures below are estimates on the layout of ``rdp_top_freeze_1``, and the partitions' power rests on the abstract SRAM models.

Where the drop accrued
----------------------

Worst drop in each layer, in mV, on the first grid (left) and on the chosen grid (right):

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD, first
     - VSS, first
     - VDD, chosen
     - VSS, chosen
   * - M9
     - 13.3
     - 14.2
     - 3.3
     - 5.0
   * - M8
     - 15.3
     - 17.3
     - 3.5
     - 5.3
   * - M7
     - 15.9
     - 29.5
     - 4.2
     - 6.0
   * - M6
     - 24.2
     - 37.7
     - 7.2
     - 10.4
   * - M5 (partition pins)
     - 31.6
     - 41.9
     - 8.5
     - 13.1
   * - M1 (top cells)
     - 10.4
     - 12.2
     - 9.1
     - 10.3

M9 alone used up the top's 17.5 mV.
Its straps of 1.6 um on a 20 um pitch give each rail 8% of the layer, about 5 ohm per square at sign-off's 0.401 ohm per square, and each bump brings about 7 mA.
Below it, the drop grew by 8 to 12 mV from M7 to M6 and by 4 to 8 mV on the partitions' M5 pins.
The current files show why: sign-off draws a hardened block's load at the middle of each of its supply pins, so the whole 63 mA of a partition enters on one row of M5 nodes, and the M6 straps nearest that row carry it from the M7 straps, which stood only every 10.8 um.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Candidate
     - VDD (%)
     - VSS (%)
     - Note
   * - first grid, pad fed over its strap
     - 4.52
     - 5.98
     -
   * - M8 and M9 2 um straps, spaced 0.5 um
     - 3.03
     - 3.14
     - breaks the 1 um spacing that the rules ask beside straps of 1 um or more
   * - as above, M7 on 5.4 um, partition M6 grid
     - 1.40
     - 2.36
     -
   * - as above, wide M6 pair across the middle of each partition's pins
     - 1.29
     - 1.68
     -
   * - M8 and M9 2 um spaced 1 um, M7 on 10.8 um
     - 1.70
     - 2.43
     - too close to the share
   * - M8 and M9 2 um spaced 1 um, M7 on 5.4 um (chosen)
     - 1.29
     - 1.87
     -
   * - chosen grid, bump map from the floorplan
     - 1.29
     - 1.86
     - as committed

An attempt to give each partition its own M7 straps above its pins failed in the grid generator, which could not repair the M7 channel that this left over the north strip (PDN-0179), and a halo that carried the partition grid over the strip cut the strip's rails off (555 mV).
So M7 stays a whole-die grid at twice the density.

Result
------

``pdn_top.tcl`` now builds M8 and M9 as 2 um straps on a 6 um pitch per pair, M7 on 5.4 um, and a partition grid of M6 straps on 5.4 um with a pair of 0.544 um straps across the middle of the pins.
``top_bumps.tcl`` writes the bump map from the floorplan: 40 bumps per rail on a 40 um pitch, staggered by 20 um, each fed over every strap of its rail under the pad.
The rebuilt top (``rdp_top_route_2``) is judged by sign-off ``ir`` on its own layout and power.
