source [file join [file dirname [info script]] load.tcl]

set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set core [$block getCoreArea]

# lower-left corner on the nearest site and row
proc put_cell {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $::site_width) * $::site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $::row_height) * $::row_height}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Each clock port drives a root buffer at its pin, which drives a buffer halfway between
# the two instances' clock pins. That one drives a leaf buffer under each pin, over two
# branches of equal length, so both instances get the same latency. The leaves sit at
# the same place relative to their instance, and every tap buffer is fixed.
foreach clock {clk_core clk_ring} {
  set port_net [$block findNet $clock]
  set found {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend found [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $found] != 2} {
    error "clock_tap: $clock reaches [llength $found] instance pins"
  }
  set sinks [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]

  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sink_x {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sink_y [$box yMin]
  }

  set root_master [$db findMaster $::env(PAIR_TAP_ROOT)]
  set branch_master [$db findMaster $::env(PAIR_TAP_BRANCH)]
  set leaf_master [$db findMaster $::env(PAIR_TAP_LEAF)]

  set root [odb::dbInst_create $block $root_master ${clock}_tap_root]
  set branch [odb::dbInst_create $block $branch_master ${clock}_tap_branch]
  put_cell $root [expr {$port_x - [$root_master getWidth] / 2}] [expr {[$core yMin] + 2 * $row_height}]
  set middle [expr {([lindex $sink_x 0] + [lindex $sink_x 1]) / 2}]
  put_cell $branch [expr {$middle - [$branch_master getWidth] / 2}] [expr {[$core yMin] + 6 * $row_height}]

  # the port net keeps its name and now ends at the root
  foreach iterm $sinks {
    $iterm disconnect
  }
  [$root findITerm A] connect $port_net
  set trunk [odb::dbNet_create $block ${clock}_tap_trunk]
  [$root findITerm Y] connect $trunk
  [$branch findITerm A] connect $trunk
  set branches [odb::dbNet_create $block ${clock}_tap_branches]
  [$branch findITerm Y] connect $branches

  foreach iterm $sinks x $sink_x side {west east} {
    set leaf [odb::dbInst_create $block $leaf_master ${clock}_tap_leaf_$side]
    put_cell $leaf [expr {$x - [$leaf_master getWidth] / 2}] [expr {$sink_y - 4 * $row_height}]
    [$leaf findITerm A] connect $branches
    set net [odb::dbNet_create $block ${clock}_tap_$side]
    [$leaf findITerm Y] connect $net
    $iterm connect $net
  }
  puts "clock_tap: $clock tapped at [format %.3f [expr {$middle / double($dbu)}]] um for [join [lmap s $sinks {[$s getInst] getName}] { and }]"
}

write_stage_db
