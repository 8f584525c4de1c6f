source $::env(FLOW_SCRIPTS)/routed_load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "detail_route: the database holds no global route"
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS)/5_2_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -or_seed 1 \
  -drc_report_iter_step 10 \
  -verbose 1

# antenna faults the router left: diodes, then a reroute of the changed nets
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route \
    -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed 1 \
    -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt
if {![design_is_routed]} {
  error "detail_route: nets are left unrouted"
}
write_stage_db
