channel_place_1: core sizing
============================

The first placement of the partition used a core of 110.7 x 134.19 um.
Its width came from the synthesis area of 4,965 um2, to which the macros were added a second time, so the core was sized for 7,790 um2 of cells and macros.
The synthesis area already contains the eight macros (1,873 um2), and the placed design landed at 38.2%.

::

    report: setup WNS 50.4 ps, TNS 0.0 ps
    report: hold WNS -6.4 ps, TNS -443.6 ps
    Design area 5677 um^2 38% utilization.

The core was resized to 81.38 x 134.19 um (1,507 sites by 497 rows), which is 5,677 um2 over 52%, and PLACE_DENSITY was raised from 0.55 to 0.62.
The next run landed at 51.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core (um)
     - 110.7 x 134.19
     - 81.38 x 134.19
   * - Utilization
     - 38.2%
     - 51.8%
   * - Setup WNS (ps)
     - +50.4
     - +22.5
   * - Hold WNS (ps)
     - -6.4
     - -6.7

The worst setup path after resizing runs from the input ``cfg_sid_latency[13]`` (300 ps budget) through an input buffer, OR4, OR5, AO32 and AO221 into ``g_pc[0].u_pc.u_reorder_ctrl.w_check`` (five gates, module ``rdp_reorder_ctrl``).
Its slack is +22.5 ps at the slow corner.

The macro placer logged MPL-0106 in this run and kept cells 10 um off the fixed macros, because MACRO_PLACE_HALO was left at the platform value.
That packs the free rows to 59.7% instead of 46.5% and leaves no room for hold buffers at the macro pins, so the halo was set to 1 um to match the row halo.
With that change (``channel_place_3``) setup WNS rose to +80.5 ps, and the worst path runs from ``cmd_valid[1]`` into ``g_pc[1].u_pc.u_reorder_ctrl.busy`` through seven gates.
Clock tree, hold repair, routing and overflow were not run in this step.
