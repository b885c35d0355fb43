make_signoff_1: first clean make signoff
========================================

``make signoff`` ran on a fresh clone of commit ``12a3d3a`` with an empty build folder and an empty HOME, with the IR row taken off ``signoff/pending`` (commit ``787f7ed``) before the top's sign-off started.
It rebuilt the partition from its RTL (3 minutes), signed it off (22 minutes), rebuilt the top (6 minutes) and signed it off (52 minutes, most of it DRC).

.. code-block:: text

   SIGNOFF PASS rdp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 3113 s
   FAIL  clocks       11 of 16 items passed, 2234 s
           fail port_skew/func/SS/core_clk: 0.10224 ns (at most 0.04165), g_channel[0].u_port.issue_sid[1]$_DFF_P_/CLK at 0.2714, mean 0.3737; 30 of 2199 port registers over
           fail slew/func/TT: 97.245 ps (at most 60), g_channel[3].u_port.issue_dropped[0]$_DFF_P_/CLK; 8 of 5627 pins over
   SIGNOFF FAIL rdp_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The rebuilt grid passed ``ir`` at 0.94% (VDD) and 1.34% (VSS) against the top's 2.5%, and DRC found nothing in the denser M7 straps or the M8 and M9 mesh.
The top's setup slack on sign-off's parasitics was +38.5 ps and its hold +9.0 ps, and the block drew 196.7 mW on the workload.

The one failure was the input tap of ``rdp_top_route_2``.
It put the 32 issue capture flops about 100 ps before the mean of the top's port registers, outside the 41.65 ps that sign-off allows, and its BUFx4 drove them at a 97 ps slew.
The tap now aims 25 ps before the output-stage flops with a BUFx12f (commit ``2132902``), and the run was stopped during the project's own checks, because the partition budgets had changed in the meantime (``rdp_top_route_3.rst``).
