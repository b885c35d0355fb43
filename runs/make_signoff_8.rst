make_signoff_8: release 1.2 with both hold margins closed
=========================================================

``make signoff`` ran end to end on commit ``0ac9f54`` in a fresh clone with an empty build folder and an empty HOME, and took 52 minutes.
The commit adds the partition's scan-input ECO and the top ECO's hold floor of 26 ps on the issue and fuse captures (``margins_1_2.rst``) to the layouts of ``make_signoff_7``, and the hand-off check's reading of output loads.

The partition's base layout and the top's layout up to its ECO came out as in ``make_signoff_7``, and the ECOs gave the figures of the development runs to the last digit:

::

    eco: scan_in[2] shift hold 5.0 -> 6.3 ps
    eco: scan_in[1] shift hold 5.2 -> 6.4 ps
    eco: scan_in[0] shift hold 7.3 -> 8.8 ps
    eco: 3 scan input buffers slowed
    eco: 25 hold buffers put in front of 27 issue and fuse captures
    SIGNOFF PASS rdp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rdp_channel``, ``make_signoff_7``
     - ``rdp_channel``, this run
     - ``rdp_top``, ``make_signoff_7``
     - ``rdp_top``, this run
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Power on the workload
     - 39.98 mW
     - 39.98 mW
     - 175.45 mW
     - 175.45 mW
   * - Setup
     - +17.4 ps
     - +17.4 ps
     - +35.2 ps
     - +31.7 ps
   * - Hold
     - +4.4 ps (``shift``)
     - +5.5 ps (``shift``), +16.7 ps (``func``)
     - +8.5 ps
     - +8.9 ps
   * - Cell area
     - 3,910.8 um2
     - 3,910.8 um2
     - 4,080.6 um2
     - 4,082.7 um2

Power is given for the whole block at the top and is an estimate on the abstract SRAM models.

Flat timing passed every interface and every partition budget in both modes at SS and FF.
Its worst figures, setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - ``func`` setup
     - ``func`` hold
     - ``shift`` hold
   * - ``tsv``
     - +88.1
     - +8.4
     - +9.7
   * - ``cmd-in``
     - +15.9
     - +6.2
     - +7.5
   * - ``fuse``
     - +187.6
     - +7.9
     - +9.2
   * - ``scan``
     - +53.5
     - +5.7
     - +7.0
   * - ``internal``
     - +49.9
     - +8.9
     - +8.9

The other own checks passed as well, and only the partition's utilization, the open item of ``signoff/pending``, failed::

  targets: FAIL utilization: partition 50.27%, not within 0.5 points of 52.0%
  scan top: PASS, 37 chains
  xprop netlist: PASS, 10 control outputs known after reset
  flat timing: PASS
  equiv rdp_top: PASS
  gate test enables: PASS
  check-mutants-bad: PASS, all 4 mutants detected
  bench: PASS, 13 tests

``make signoff`` therefore ends with the own checks' exit status 2.
``make handoff`` on this run's databases then passed its check at SS, TT and FF (worst 0.72 ps, ``handoff_1_2.txt``) and wrote the manifest.
