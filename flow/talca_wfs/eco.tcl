source $::env(FLOW_SCRIPTS)/routed_load.tcl

set block [ord::get_db_block]

# Hold is repaired to a small margin only: each added cell costs a reroute around it.
set eco_hold_margin 2

# parasitics of the routed database, at both corners
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $::env(RESULTS)/5_4_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
puts [format "eco: before, setup %.1f ps at slow, hold %.1f ps at fast" $setup_before $hold_before]
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

if {$setup_before >= 0 && $hold_before >= $eco_hold_margin} {
  puts "eco: nothing to repair"
  write_stage_db
  return
}

# Only cells that the repair adds or resizes may move, so that the rest of the
# routing stands. Fillers make room first.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set before_insts [llength [$block getInsts]]

global_route -start_incremental
if {$setup_before < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering
  set_dont_use $slvt_cells
}
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $before_insts}] cells added"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $::env(REPORTS)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -or_seed 1 \
  -verbose 1
check_antennas -report_file $::env(REPORTS)/5_4_antennas.rpt
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
# fill of both flavours, since the placer matches the implant of the gap's neighbours
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose

extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS)/5_4_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS)/5_4_eco_after.spef
}
puts [format "eco: after, setup %.1f ps at slow, hold %.1f ps at fast" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
write_stage_db
