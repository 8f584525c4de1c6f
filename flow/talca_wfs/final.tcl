source $::env(FLOW_SCRIPTS)/routed_load.tcl

global_connect
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $::env(RESULTS)/6_final.v -remove_cells $physical_only
write_sdc -no_timestamp $::env(RESULTS)/6_final.sdc

# extracted parasitics, one file for each corner
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS)/6_final.spef
}

puts [format "final: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/6_final_hold.rpt
report_design_area
