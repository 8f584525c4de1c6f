source $::env(FLOW_SCRIPTS)/routed_load.tcl

# signals on M2 to M7, the tree on M4 and above; M8 and M9 carry the grid alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slew and capacitance, then setup and hold, on the routed estimate
# Routed slews came out up to 15% above the estimate at global route (run 10), so
# repair keeps that margin below the limits.
set_dont_use $slvt_cells
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_mode scan_en}]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set_dont_use $slvt_cells
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repaired.rpt

# Legalizing the hold buffers and rerouting their nets cost up to 16 ps of hold at
# the memories' data pins (run 10), so hold is repaired again on the new routes.
estimate_parasitics -global_routing
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The hold cells' legalization lengthened a scan enable net beyond the slew limit
# (run 11), so slew and capacitance are repaired once more on the final routes.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_mode scan_en}]
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_antennas -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/5_1_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage_db
