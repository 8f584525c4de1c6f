# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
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
create_clock -name clk_core_ports -period 10000
set_clock_uncertainty -setup 28 [get_clocks clk_core_ports]
set_clock_uncertainty -hold 8 [get_clocks clk_core_ports]
lassign [dict get $port_latency shift $latency_corner clk_core] early late
set_clock_latency -source -early $early [get_clocks clk_core_ports]
set_clock_latency -source -late $late [get_clocks clk_core_ports]

# clk_ring_ports
create_clock -name clk_ring_ports -period 10000
set_clock_uncertainty -setup 28 [get_clocks clk_ring_ports]
set_clock_uncertainty -hold 8 [get_clocks clk_ring_ports]
lassign [dict get $port_latency shift $latency_corner clk_ring] early late
set_clock_latency -source -early $early [get_clocks clk_ring_ports]
set_clock_latency -source -late $late [get_clocks clk_ring_ports]

# shift mode: reset bypass and clock gate overrides on in both instances
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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

# clk_core: scan chains 0 to 7 of both instances, south
set core_scan_in {}
set core_scan_out {}
foreach side {w e} {
  foreach chain {0 1 2 3 4 5 6 7} {
    lappend core_scan_in scan_in_${side}\[$chain\]
    lappend core_scan_out scan_out_${side}\[$chain\]
  }
}
set_input_delay -clock clk_core_ports -max 3000 [get_ports $core_scan_in]
set_input_delay -clock clk_core_ports -min 0 [get_ports $core_scan_in]
set_output_delay -clock clk_core_ports -max 3000 [get_ports $core_scan_out]
set_output_delay -clock clk_core_ports -min 0 [get_ports $core_scan_out]

# clk_core: pixel stream, result chain and coefficient streams, held by the tester
set core_inputs {pix_in_* res_in_* coef_w_valid coef_w_first coef_w_data[*] coef_e_valid coef_e_first coef_e_data[*]}
set_input_delay -clock clk_core_ports -max 3000 [get_ports $core_inputs]
set_input_delay -clock clk_core_ports -min 0 [get_ports $core_inputs]
set_output_delay -clock clk_core_ports -max 3000 [get_ports {pix_out_* res_out_* coef_w_ready coef_e_ready}]
set_output_delay -clock clk_core_ports -min 0 [get_ports {pix_out_* res_out_* coef_w_ready coef_e_ready}]

# clk_ring: scan chain 8 of both instances, south
set_input_delay -clock clk_ring_ports -max 3000 [get_ports {scan_in_w[8] scan_in_e[8]}]
set_input_delay -clock clk_ring_ports -min 0 [get_ports {scan_in_w[8] scan_in_e[8]}]
set_output_delay -clock clk_ring_ports -max 3000 [get_ports {scan_out_w[8] scan_out_e[8]}]
set_output_delay -clock clk_ring_ports -min 0 [get_ports {scan_out_w[8] scan_out_e[8]}]

# clk_ring: register ring, held by the tester
set_input_delay -clock clk_ring_ports -max 3000 [get_ports {ring_in_*}]
set_input_delay -clock clk_ring_ports -min 0 [get_ports {ring_in_*}]
set_output_delay -clock clk_ring_ports -max 3000 [get_ports {ring_out_*}]
set_output_delay -clock clk_ring_ports -min 0 [get_ports {ring_out_*}]

# resets: with the synchronizers bypassed, the pins reach every flop's reset term in both instances.
# Half a shift cycle bounds them, so a tester edge settles before the next capture.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# resets: the tester holds them still while the clocks run, so there is no hold relation
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
