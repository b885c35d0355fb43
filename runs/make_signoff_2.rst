make_signoff_2: clean make signoff, both levels signed off
===========================================================

``make signoff`` ran on a fresh clone of commit ``2829f28`` with an empty build folder and an empty HOME, and ended with exit 0 after 90 minutes:

.. code-block:: text

   SIGNOFF PASS rdp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   targets: PASS
   scan top: PASS, 37 chains
   xprop rtl: PASS, 10 control outputs known after reset
   xprop netlist: PASS, 10 control outputs known after reset
   flat timing: PASS
   make signoff: rdp_channel exit 0
   make signoff: rdp_top exit 0
   make signoff: checks exit 0

It rebuilt the partition from its RTL (3 minutes), signed it off (about 30 minutes, beside a CI run), rebuilt the top (6 minutes), signed it off (52 minutes, most of it DRC) and ran the project's own checks (about 10 minutes).
Both sign-off runs recorded their figures in ``runs/signoff.csv``.
``make handoff`` then built every hand-off view from these databases in 2 minutes 22 seconds, with each plain SDC read back unchanged and the top's Liberty within 2.06 ps of its own timing at every corner (3 ps allowed) (``runs/handoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rdp_channel``
     - ``rdp_top``
   * - Setup slack, worst mode and corner
     - +22.3 ps
     - +28.5 ps
   * - Hold slack, worst mode and corner
     - +17.2 ps
     - +8.8 ps
   * - IR drop, VDD and VSS (limit)
     - 0.41%, 0.39% (0.5%)
     - 0.96%, 1.33% (2.5%)
   * - Power on the workload
     - 44.0 mW
     - 195.5 mW, partitions included
   * - Cells at synthesis
     - 21,845
     - 15,689
   * - Placed cells, taps and fill excluded
     - 28,762
     - 28,593
   * - Die
     - 11,833 um²
     - 66,619 um²

Flat timing, worst slack in ps, setup at SS and hold at FF (``runs/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Interface
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``tsv``
     - +111.8
     - +8.0
     - +5693.8
     - +8.0
   * - ``cmd-in``
     - +0.2
     - +10.0
     - +5707.2
     - +10.0
   * - ``phy-out``
     - +95.7
     - +41.9
     - +5802.7
     - +41.9
   * - ``fuse``
     - +190.9
     - +12.6
     - +5691.1
     - +12.6
   * - ``scan``
     - +36.8
     - +12.7
     - +5537.0
     - +12.7
   * - ``to-partition``
     - +107.1
     - +57.7
     - +9274.1
     - +57.7
   * - ``from-partition``
     - +300.4
     - +23.4
     - +9467.4
     - +23.4
   * - ``internal``
     - +42.6
     - +8.8
     - +9209.6
     - +8.8

Every top part stays within its partition budget, the scan inputs with the least room (575.5 of 585 ps).

What is thin
------------

- The ``cmd_*`` inputs meet flat setup by 0.2 ps at SS. Their window lies between the top's hold check, which counts them from the early reference of the top's port registers, and flat timing's reference, which the partitions' registers put about 30 ps later. A later input tap costs hold at the top, and an earlier one leaves the port-skew window of sign-off (``rdp_top_route_2.rst``, ``make_signoff_1.rst``).
- Hold at FF is 8.0 to 8.8 ps on the TSV inputs and on internal paths in flat timing, against 4 to 6 ps by which a block's hold was seen to fall from its own run to a flat one on this kit.
- ``signoff run --release`` later passed at both levels on these databases, with the bench of commit ``81140ef`` (``release_1.rst``). The mutant draw of this run left one survivor at the top (``rdp_top_signoff.txt``), which that bench now catches.
