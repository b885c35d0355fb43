channel_route_1: routing and first sign-off
===========================================

The partition was taken from placement to GDS on the flow (``make route-channel``) and signed off whole.
The scan chains are stitched by location after global placement, eight chains of 735 or 736 flops that run north up the west half of a strip and back south down the east half.
The clock tree is built with the macro clock pins held back, and the constraints are read again against the built tree before timing repair.
Routing uses M2 to M5, and the router ends with no DRC marker.

First sign-off
--------------

Sign-off of ``channel_route_1`` failed on seven checks::

    FAIL  structure    5 of 6 items passed, 68 s
            fail constant_output: 24 constant outputs not listed under [[allow]] what = "constant_output": rec_data[0], rec_data[10], rec_data[11], rec_data[1], rec_data[2] and 19 more
    FAIL  slack        33 of 36 items passed, 462 s
            fail hold/shift/SS: -0.007243 ns (at least 0), cfg_sid_latency[17] to g_pc[1].u_pc.u_reorder_ctrl.expected_time[2][1]$_DFF_P_/D; 7 of 12392 endpoints miss, by 0.02058 ns in all
            fail hold/shift/FF: -0.009854 ns (at least 0), scan_in[6] to g_pc[1].u_pc.u_output_reg.phy_data[222]$_SDFF_PP0_/SI; 35 of 12392 endpoints miss, by 0.1242 ns in all
    FAIL  clocks       8 of 10 items passed, 1342 s
            fail slew/func/TT: 81.816 ps (at most 60), g_pc[1].u_pc.u_output_reg.phy_data[104]$_SDFF_PP0_/CLK; 244 of 5884 pins over

Coverage, mutants, gatesim and record failed too, and are covered below.

Constant outputs
----------------

The 24 constant outputs are ``rec_data[11:0]`` and ``rec_data[56:45]``, which are record bits 11:0 of each pseudo-channel.
The interface specification (section "Error records") leaves those bits reserved, and the RTL drives them with 0.
They are listed under ``[[allow]]`` with that reason.

Hold in shift mode
------------------

Every failing hold path starts at an input port.
In shift mode the inputs have a minimum delay of 0, while the flow read the functional minimum of 30 ps (10 ps for ``tsv_lane``), so the flow never saw these paths short.
The worst one runs from ``scan_in[6]`` through its port buffer and one hold buffer into the first flop of chain 6::

         1    2.2571    0.0095    0.0141    0.1489 v scan_in_buffer_6/Y (BUFx2_ASAP7_75t_R)
         1    0.5652    0.0048    0.0137    0.1626 v hold6489/Y (BUFx2_ASAP7_75t_R)
                                            0.1626   data arrival time
                                            0.1724   data required time
                                           -0.0099   slack (VIOLATED)

The flow mode of the SDC now takes a minimum input delay of 0 on every input, the lower of the two modes.
The functional and shift modes are unchanged.

Clock slew
----------

The 244 registers over the slew limit are exactly those on the eight leaf nets that also drove the macro clock pins.
The two clock pins of a ``fakeregfile_64x64`` load 25 fF each, nearly three times the rest of a leaf (about 30 clock pins of 0.45 fF and their wire), so those leaves switched slowly.
The tree builder estimated 37.4 ps on placement wires and did not see it.
After the tree is built, each macro now gets its own copy of the nearest leaf buffer, fed from the net above that leaf, so the macros stay on the register tree at the same depth.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``channel_route_1``
     - ``channel_route_2``
   * - Setup slack (ps)
     - +51.0
     - +38.9
   * - Hold slack (ps)
     - -9.9
     - +15.8
   * - Clock slew at typical (ps)
     - 81.8
     - 27.2
   * - Port skew at slow (ps)
     - 34.7
     - 5.7
   * - Utilization
     - 55.6%
     - 55.5%
   * - Power (mW)
     - 44.3
     - 44.2
   * - IR drop
     - 0.42%
     - 0.42%

The second sign-off passes every timing, layout and deck check, and fails only coverage, mutants and gatesim::

    PASS  slack        36 of 36 items passed, 314 s
    PASS  clocks       10 of 10 items passed, 1404 s
    SIGNOFF FAIL rdp_channel (not signed off): 24 passed; failed: coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slack and hold are sign-off's worst over both modes and all three corners.
The flow's own final report gave +36.5 ps of setup and +17.1 ps of hold.
The mean clock latency at slow fell from 252 to 205 ps and the clock skew from 41 to 14 ps, partly because the rebuilt tree came out with five levels instead of six.

Open points
-----------

The bench passes, but coverage, mutants and gatesim fail in both runs, on the RTL and the bench rather than the layout.
Branch coverage is 89.0% against 90%, and 17 of 30 mutants are caught against 85%.
Gate simulation fails from random start states 2 and 3 on both the synthesized and the routed netlist (``maps were not taken`` at cycle 1107, and ``cmd_ready`` of ``u_channel_0`` stays low), so it does not come from the layout.
These rows stand in ``signoff/pending``.

Repair after the tree inserts about 3,760 hold buffers in both runs, and the routed utilization of 55.5% lies above the utilization target of 52%.
Where those buffers sit was not analysed.
The IR drop of 0.42% leaves little room under the limit of 0.5%.

The scan chains are not traced by sign-off.
``make scan-channel`` shifts random bits through all eight chains of the routed netlist and finds 735 or 736 flops in each, with the chain inverted where its length is odd.
