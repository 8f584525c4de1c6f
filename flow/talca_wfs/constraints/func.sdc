source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# functional mode: scan multiplexers, reset bypass and clock gate overrides off
set_case_analysis 0 [get_ports scan_mode]
# functional mode: flops capture their functional input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {pix_out_* res_out_* ring_out_* scan_out[*]}]
set_load 10 [get_ports coef_ready]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# clk_core: pixel stream and result chain, west and east
# Inputs hold 16 ps before the mean arrival: the chip's clock tap spreads that much
# between early and late at FF, and the block's own clock driver does not show it.
set tap_spread 16
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 330 [get_ports {pix_in_* res_in_*}]
set_input_delay {*}$core_clock -min -$tap_spread [get_ports {pix_in_* res_in_*}]
set_output_delay {*}$core_clock -max 330 [get_ports {pix_out_* res_out_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {pix_out_* res_out_*}]

# clk_core: coefficient stream, north
set_input_delay {*}$core_clock -max 470 [get_ports {coef_valid coef_first coef_data[*]}]
set_input_delay {*}$core_clock -min -$tap_spread [get_ports {coef_valid coef_first coef_data[*]}]
set_output_delay {*}$core_clock -max 470 [get_ports coef_ready]
set_output_delay {*}$core_clock -min 0 [get_ports coef_ready]

# clk_core: scan chains 0 to 7, south
set_input_delay {*}$core_clock -max 330 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min -$tap_spread [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max 330 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# clk_ring: register ring, west and east
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in_*}]
set_input_delay {*}$ring_clock -min -$tap_spread [get_ports {ring_in_*}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_*}]

# clk_ring: scan chain 8, south
set_input_delay {*}$ring_clock -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min -$tap_spread [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# resets: the pins clear the asynchronous flops of the reset synchronizers, and through them
# the handshake output registers. The bound keeps that within one core cycle; every other
# flop takes the synchronizer's registered reset on a timed path.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# resets: no hold relation with either clock, because the synchronizers own the release edge
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clk_ring to clk_core: request and held write data of the register handshake.
# The data is held until the acknowledge returns, so one core cycle bounds its skew to the request.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# clk_ring to clk_core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# clk_core to clk_ring: acknowledge, read data and the core reset flag, under the same handshake
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# clk_core to clk_ring: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
