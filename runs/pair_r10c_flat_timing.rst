Run 10c: flat timing of the pair
================================

The pair of run 10c (the block of run 10c abutted twice, the pair flow of
commit 9eaec58) was timed flat by ``make flat-timing``: both instances' routed
netlists with their own parasitics, the pair's netlist and parasitics, setup at
SS and hold at FF, in both modes. The pair's ports are timed at the
specification's budgets against the registers themselves. The script first
compares the registers' clock arrivals with the port latency table of the
pair's constraints, which run 10c's own figures wrote::

    flat_timing: clk_core         registers of u_west at 412.9 to 474.3 ps, clk_core_ports at 412.8 to 476.3 ps
    flat_timing: clk_core         registers of u_east at 414.7 to 476.3 ps, clk_core_ports at 412.8 to 476.3 ps

Every group passes in both modes. The worst path of the whole pair, in
either corner, lies inside one instance and equals the block's own sign-off
slack (+13.5 ps setup, +2.6 ps hold). The paths across the abutment have the
widest margins, since they run from an output register to the neighbour's
input register over a short wire.

.. list-table:: Worst slack in ps by path group (functional mode)
   :header-rows: 1

   * - Paths
     - Setup, SS
     - Hold, FF
     - Worst hold path
   * - whole pair
     - +13.5
     - +2.6
     - u_west/u_slope_unit/g_entry[1].slopes[8]$_DFF_P_/QN to u_west/u_slope_unit/batch_slopes[8]$_DFF_P_/D
   * - pixel stream into u_west
     - +269.4
     - +33.5
     - pix_in_data[46] to u_west/u_pixel_port/in_data[46]$_SDFF_PP0_/D
   * - pixel stream, u_west to u_east
     - +290.2
     - +123.4
     - u_west/u_pixel_port/pix_out_valid$_SDFF_PP0_/QN to u_east/u_pixel_port/in_valid$_SDFF_PP0_/D
   * - pixel stream out of u_east
     - +119.6
     - +53.0
     - u_east/u_pixel_port/pix_out_valid$_SDFF_PP0_/QN to pix_out_valid
   * - result chain into u_west
     - +283.8
     - +29.9
     - res_in_value[23] to u_west/u_result_chain/in_value[23]$_SDFF_PP0_/D
   * - result chain, u_west to u_east
     - +417.7
     - +114.7
     - u_west/u_result_chain/res_out_mode[10]$_DFF_P_/QN to u_east/u_result_chain/in_mode[10]$_SDFF_PP0_/D
   * - result chain out of u_east
     - +251.8
     - +45.1
     - u_east/u_result_chain/res_out_mode[9]$_DFF_P_/QN to res_out_mode[9]
   * - ring into u_west
     - +2744.7
     - +17.3
     - ring_in_data[19] to u_west/u_ring_node/in_data[19]$_SDFF_PP0_/D
   * - ring, u_west to u_east
     - +4614.5
     - +74.6
     - u_west/u_ring_node/ring_out_data[19]$_SDFF_PP0_/QN to u_east/u_ring_node/in_data[19]$_SDFF_PP0_/D
   * - ring out of u_east
     - +2703.8
     - +34.3
     - u_east/u_ring_node/ring_out_data[31]$_SDFF_PP0_/QN to ring_out_data[31]
   * - coefficients into u_west
     - +125.8
     - +26.3
     - coef_w_data[3] to u_west/u_coef_buffer/word_data[3]$_DFF_P_/D
   * - coef_ready of u_west
     - +93.3
     - +87.8
     - u_west/u_coef_buffer/coef_ready$_SDFF_PP0_/QN to coef_w_ready
   * - coefficients into u_east
     - +127.8
     - +24.3
     - coef_e_data[21] to u_east/u_coef_buffer/word_data[21]$_DFF_P_/D
   * - coef_ready of u_east
     - +90.7
     - +89.6
     - u_east/u_coef_buffer/coef_ready$_SDFF_PP0_/QN to coef_e_ready
   * - scan into u_west
     - +296.1
     - +17.0
     - scan_in_w[8] to u_west/u_ring_node/in_data[7]$_SDFF_PP0_/SI
   * - scan out of u_west
     - +234.4
     - +57.3
     - u_west/u_regs/probe_scale[6][4]$_SDFFCE_PN0P_/QN to scan_out_w[0]
   * - scan into u_east
     - +297.8
     - +18.0
     - scan_in_e[7] to u_east/u_dot_unit/digit_one[0][26]$_DFF_P_/SI
   * - scan out of u_east
     - +232.5
     - +58.4
     - u_east/u_regs/probe_scale[6][4]$_SDFFCE_PN0P_/QN to scan_out_e[0]

In the shift mode every group's hold slack and worst path are the same as
above, and setup has 691.1 ps or more to spare at the 10 ns shift period.

Not run: flat timing at TT, and a chip-level row of more than two instances.
