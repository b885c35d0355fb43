make_signoff_4: clean make signoff with the ECO stage of holdoff_eco_2
======================================================================

``make signoff`` ran on a fresh clone of commit ``147763c`` with an empty build folder and an empty HOME, and took 2 hours 1 minute.
It rebuilt release 1.0 from the RTL, signed both levels off and ran the project's own checks on them, then synthesized the patched top, derived the patch, applied the ECO stage as ``runs/holdoff_eco_2.rst`` leaves it (run 8) to the routed 1.0 top, signed ``rdp_top-eco`` off and ran the own checks on the 1.1 assembly.
Every part passed:

.. code-block:: text

   SIGNOFF PASS rdp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rdp_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   make signoff: rdp_channel exit 0
   make signoff: rdp_top exit 0
   make signoff: checks exit 0
   make signoff: rdp_top_eco exit 0
   make signoff: checks_eco exit 0

The own checks of the 1.1 assembly (``runs/own_checks_1_1.txt``) passed: targets, scan shift through all 37 chains, no unknown control output after reset in the patched RTL and netlist, and flat timing on every interface in both modes at SS and FF.
The ``cmd_*`` inputs keep +0.71 ps of setup at func SS, against +0.20 ps in release 1.0; the scan inputs use 576.4 ps of their 585 ps partition budget.

Release 1.0 came out as in ``make_signoff_2`` and ``make_signoff_3``: the sign-off figures of both levels are equal to those in ``runs/signoff.csv``, which the run left unchanged for them.
The 1.1 layout is byte for byte the one of run 8 in the working tree (the DEF files have the same SHA-256), so the figures of that run in ``runs/holdoff_eco_2.rst`` are those of this run.
The run rewrote the ``rdp_top-eco`` rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rdp_top`` (1.0)
     - ``rdp_top-eco`` (1.1)
   * - Setup slack, worst mode and corner
     - +28.5 ps
     - +27.6 ps
   * - Hold slack, worst mode and corner
     - +8.8 ps
     - +6.7 ps
   * - IR drop, VDD and VSS (limit 2.5%)
     - 0.96%, 1.33%
     - 0.96%, 1.33%
   * - Power on the workload, partitions included (estimate)
     - 195.5 mW
     - 195.6 mW
   * - Cells at synthesis
     - 15,689
     - 16,272
   * - Placed cells, taps and fill excluded
     - 28,593
     - 28,944
   * - Registers
     - 5,627
     - 5,691
   * - Mutants, all and control draws
     - 100%, 100%
     - 100%, 100%

The ECO's own figures and goals, from sign-off's ``goals`` and ``frozen``:

.. code-block:: text

   cells_added 378 (at most 490), cells_removed 27 (at most 30), cells_moved 0 (at most 0),
   cells_resized 0, nets_rerouted 830 (at most 1250)
   frozen ports, pins, pin_order, outline and placement: passed, 27 removed cells listed under except

``make handoff`` then wrote the views of release 1.1 from these databases in 1 minute 28 seconds (``runs/handoff_1_1.txt``).
Its SDC files read back unchanged, and the 1.1 top's Liberty matched the top's own timing within 2.06 ps at SS, 1.26 ps at TT and 1.01 ps at FF (3 ps allowed).
The partition's LEF, netlists, Liberty and SDC files have the same SHA-256 as in the hand-off of ``make_signoff_3``; its SPEF and GDS keep their sizes but not their hashes, which ``make_signoff_3`` traced to the SPEF's ``*DATE`` line; this run's files were not compared further.

``signoff run --release`` of ``rdp_top-eco`` followed on these databases (``runs/release_2.rst``).
