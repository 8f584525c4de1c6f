source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PAIR_SDC)

set results $::env(PAIR_RESULTS)
global_connect
write_db $results/6_final.odb
write_def $results/6_final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# extracted parasitics, one file for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set_propagated_clock [all_clocks]

puts [format "final: setup slack %.1f ps at slow, hold slack %.1f ps at fast" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
# Each corner reads the block's late view for max paths and its early view for min paths,
# so hold at slow and setup at fast are read from the right view too. Sign-off reads one
# view a corner, the late one at slow.
puts [format "final: hold slack %.1f ps at slow, setup slack %.1f ps at fast" [worst_slack -min -corner slow] [worst_slack -max -corner fast]]
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(PAIR_REPORTS)/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(PAIR_REPORTS)/6_final_hold.rpt
