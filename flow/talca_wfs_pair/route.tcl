source [file join [file dirname [info script]] load.tcl]

# signals on M2 to M7, the clock taps on M6 and M7, whose resistance is lowest; M8 and
# M9 carry the grid alone
set_routing_layers -signal M2-M7
set_routing_layers -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(PAIR_REPORTS)/4_1_congestion.rpt

set_thread_count $::env(PAIR_THREADS)
detailed_route \
  -output_drc $::env(PAIR_REPORTS)/4_2_route_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}

# The nets across the abutment join two pins that touch, which the router leaves without
# a wire and extraction then without parasitics. Each gets a wire on its pin layer that
# overlaps both pins by half their length.
set bridged 0
foreach net [$block getNets] {
  set terms [$net getITerms]
  if {[llength $terms] != 2 || [llength [$net getBTerms]]} continue
  if {[lsort [lmap term $terms {[$term getInst] getName}]] ne {u_east u_west}} continue
  set boxes {}
  foreach term $terms {
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [[$term getInst] getLocation] x0 y0
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
      }
    }
  }
  lassign [lsort -integer -index 1 $boxes] first second
  lassign $first layer west_left low west_right high
  lassign $second - east_left - east_right -
  set y [expr {($low + $high) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint [expr {($west_left + $west_right) / 2}] $y
  $encoder addPoint [expr {($east_left + $east_right) / 2}] $y
  $encoder end
  incr bridged
}
puts "route: $bridged nets bridged across the abutment"

# fill the margin rows
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

write_stage_db
