# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# The pair has no registers of its own, so the port budgets count from virtual clocks that
# arrive with each clock at the instances' registers: the tap plus the block's insertion,
# early and late, in this mode at the corner that SIGNOFF_CORNER names. Without a corner
# they take the earliest and latest figures of all corners, so that no corner is timed kindly.
# scripts/port_latency.sh writes the table from flat timing of the routed pair.
source [file join [file dirname [info script]] port_latency.tcl]
set latency_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "any"}]

# clk_core_ports
create_clock -name clk_core_ports -period 941
set_clock_uncertainty -setup 28 [get_clocks clk_core_ports]
set_clock_uncertainty -hold 8 [get_clocks clk_core_ports]
lassign [dict get $port_latency func $latency_corner clk_core] early late
set_clock_latency -source -early $early [get_clocks clk_core_ports]
set_clock_latency -source -late $late [get_clocks clk_core_ports]

# clk_ring_ports
create_clock -name clk_ring_ports -period 5000
set_clock_uncertainty -setup 28 [get_clocks clk_ring_ports]
set_clock_uncertainty -hold 8 [get_clocks clk_ring_ports]
lassign [dict get $port_latency func $latency_corner clk_ring] early late
set_clock_latency -source -early $early [get_clocks clk_ring_ports]
set_clock_latency -source -late $late [get_clocks clk_ring_ports]

# functional mode: scan multiplexers, reset bypass and clock gate overrides off in both instances
set_case_analysis 0 [get_ports scan_mode]
# functional mode: flops capture their functional input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {pix_out_* res_out_* ring_out_* scan_out_w[*] scan_out_e[*]}]
set_load 10 [get_ports {coef_w_ready coef_e_ready}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# clk_core: pixel stream and result chain, west in and east out
set_input_delay -clock clk_core_ports -max 330 [get_ports {pix_in_* res_in_*}]
set_input_delay -clock clk_core_ports -min 0 [get_ports {pix_in_* res_in_*}]
set_output_delay -clock clk_core_ports -max 330 [get_ports {pix_out_* res_out_*}]
set_output_delay -clock clk_core_ports -min 0 [get_ports {pix_out_* res_out_*}]

# clk_core: coefficient streams, north
set_input_delay -clock clk_core_ports -max 470 [get_ports {coef_w_valid coef_w_first coef_w_data[*] coef_e_valid coef_e_first coef_e_data[*]}]
set_input_delay -clock clk_core_ports -min 0 [get_ports {coef_w_valid coef_w_first coef_w_data[*] coef_e_valid coef_e_first coef_e_data[*]}]
set_output_delay -clock clk_core_ports -max 470 [get_ports {coef_w_ready coef_e_ready}]
set_output_delay -clock clk_core_ports -min 0 [get_ports {coef_w_ready coef_e_ready}]

# clk_core: scan chains 0 to 7 of both instances, south
set core_scan_in {}
set core_scan_out {}
foreach side {w e} {
  foreach chain {0 1 2 3 4 5 6 7} {
    lappend core_scan_in scan_in_${side}\[$chain\]
    lappend core_scan_out scan_out_${side}\[$chain\]
  }
}
set_input_delay -clock clk_core_ports -max 330 [get_ports $core_scan_in]
set_input_delay -clock clk_core_ports -min 0 [get_ports $core_scan_in]
set_output_delay -clock clk_core_ports -max 330 [get_ports $core_scan_out]
set_output_delay -clock clk_core_ports -min 0 [get_ports $core_scan_out]

# clk_ring: register ring, west in and east out
set_input_delay -clock clk_ring_ports -max 2000 [get_ports {ring_in_*}]
set_input_delay -clock clk_ring_ports -min 0 [get_ports {ring_in_*}]
set_output_delay -clock clk_ring_ports -max 2000 [get_ports {ring_out_*}]
set_output_delay -clock clk_ring_ports -min 0 [get_ports {ring_out_*}]

# clk_ring: scan chain 8 of both instances, south
set_input_delay -clock clk_ring_ports -max 2000 [get_ports {scan_in_w[8] scan_in_e[8]}]
set_input_delay -clock clk_ring_ports -min 0 [get_ports {scan_in_w[8] scan_in_e[8]}]
set_output_delay -clock clk_ring_ports -max 2000 [get_ports {scan_out_w[8] scan_out_e[8]}]
set_output_delay -clock clk_ring_ports -min 0 [get_ports {scan_out_w[8] scan_out_e[8]}]

# resets: the pins clear the asynchronous flops of each instance's reset synchronizers, and through them
# the handshake output registers. The bound keeps that within one core cycle; every other
# flop takes the synchronizer's registered reset on a timed path.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# resets: no hold relation with either clock, because the synchronizers own the release edge
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
