Release bars of release 1.2, make_signoff_8
===========================================

``make release`` ran ``signoff run --release`` on the databases that ``make_signoff_8`` built and recorded from commit ``0ac9f54``, in the same clone, one level at a time, and took 45 minutes.
Both levels passed, with their records compared against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Excerpt
   * - ``rdp_channel``
     - SIGNOFF PASS, 29 checks, record 17 of 17 items
     - ``runs/release_rdp_channel_1_2.txt``
   * - ``rdp_top``
     - SIGNOFF PASS, 30 checks, record 18 of 18 items
     - ``runs/release_rdp_top_1_2.txt``

``make handoff`` built the release 1.2 views from the same databases before the bars, read every SDC back unchanged, passed its check of the top's views at SS, TT and FF (worst 0.72 ps, 0.48 ps and 0.41 ps) and wrote the manifest (``runs/handoff_1_2.txt``).
``make handoff-check-bad``, the fast view against the slow timing, failed by 233.41 ps, as it must.
``release_4.rst`` holds the bars of the earlier clean run ``make_signoff_6``.
