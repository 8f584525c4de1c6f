source $::env(FLOW_SCRIPTS)/load.tcl
read_flow_constraints
estimate_parasitics -placement

# a buffer behind every port; buffer_ports leaves out the inputs held by case analysis
set_dont_use $slvt_cells
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
foreach port {scan_mode scan_en} {
  set location [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port \
    -buffer_name ${port}_input -net_name ${port}_buffered \
    -location [list [ord::dbu_to_microns [$location xMin]] [ord::dbu_to_microns [$location yMax]]]
}

# Slew, capacitance and fanout on LVT. repair_design passes over nets held by case
# analysis, so the test pins are released while it runs.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# setup at the slow corner, where SLVT may replace a critical LVT cell
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set_dont_use $slvt_cells

# Hold at the fast corner, still with ideal clocks: the memories ask for 50 ps of
# hold on every input, which no tree latency will give back.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0
set_dont_use $delay_cells

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage_db
