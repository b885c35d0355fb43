release_2: release bars for release 1.1
=======================================

``signoff run --release`` ran on all three configurations this session, each on its own ``--out`` folder, one at a time.

``rdp_channel`` and ``rdp_top`` ran in the working tree on a fresh build of commit ``2866931`` (empty build folder, both levels rebuilt from the RTL by the flow's make targets), before the ECO stage changed.
Their layouts are those of release 1.0: each run compared its figures with the record in ``runs/signoff.csv`` and passed, and the clean run ``make_signoff_4`` later rebuilt both levels with the same figures.
The commits after ``2866931`` change the ECO stage, the flat-timing check and documents, none of which either run reads.

.. code-block:: text

   SIGNOFF PASS rdp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 22 minutes and the top's 36 (excerpts ``release_rdp_channel_2.txt`` and ``release_rdp_top_2.txt``).

``rdp_top-eco`` ran in the clone of the clean run ``make_signoff_4`` (commit ``147763c``), on the databases that run built and recorded, with ``signoff/pending`` empty as committed since:

.. code-block:: text

   SIGNOFF PASS rdp_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

It took 37 minutes, compared its figures with the record that ``make_signoff_4`` wrote, and caught every mutant of both draws (excerpt ``release_rdp_top_eco.txt``).

``rdp_channel`` then ran once more in the same clone, on the databases of ``make_signoff_4`` (19 minutes, record compared, excerpt ``release_rdp_channel_3.txt``):

.. code-block:: text

   SIGNOFF PASS rdp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: the release bar of ``rdp_top`` on the databases of ``make_signoff_4`` itself, since another whole sign-off run of about 40 minutes would not have ended within this session; the run on ``2866931`` stands for it.
