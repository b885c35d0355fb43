release_1: release bars at both levels
======================================

``make release`` ran ``signoff run --release`` for ``rdp_channel`` and then ``rdp_top`` on commit ``81140ef``, in the clone of the clean run ``make_signoff_2``, on the databases that run built at commit ``2829f28``.
The commits between the two change the bench, the records and the documents, and no input of a layout stage.
Each run compared its figures with the record in ``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS rdp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 20 minutes and the top's 55, most of it DRC and mutants (``release_rdp_channel.txt``, ``release_rdp_top.txt``).
Slack, IR drop, power and cell counts are those of ``make_signoff_2``, since the databases are the same.

Mutants
-------

Every mutant of both draws is caught at both levels: 30 of 30 in the ``all`` draw and 20 of 20 in the ``control`` draw.

A first ``--release`` run of the top, on the bench of ``2829f28``, passed with 30 checks but left one survivor at 96.7% (85% required), the same one as in ``make_signoff_2`` (``rdp_top_signoff.txt``):

.. code-block:: text

   survivor 27 (all): rtl/top/rdp_core_regs.sv:273: bit 0 of a constant inverted in '6'd4, 6'd5, 6'd6, 6'd7,
   6'd8, 6'd9, 6'd10, 6'd11: begin', in the logic of u_core_regs.read_value (Yosys's $eq, pin B, bit 0 of 3)

Read from the mutated netlist, the inverted constant drops address 4 (``PC_CFG[0]``) from the select of bit 15 of the read multiplexer, so that bit then comes from the counter branch: bit 15 of ``ERROR_COUNT[0]``.
``test=apb`` reads ``PC_CFG`` with the counters at zero, and ``test=saturate`` had driven only 800 errored bursts, so no run could see it.
Commit ``81140ef`` makes ``test=saturate`` drive errored bursts until every ``ERROR_COUNT`` saturates and then read all eight ``PC_CFG`` words against the reference model.
The CI run of that commit caught mutant 27 with ``test=saturate``, and so did the top's release run above.

The bench's twelve runs now take 59 seconds in all in the partition's run and 67 in the top's, against 40 seconds above which sign-off notes that gate simulation and mutants grow slow; ``test=saturate`` runs 141,776 cycles.
