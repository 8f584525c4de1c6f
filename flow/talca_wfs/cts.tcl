source $::env(FLOW_SCRIPTS)/load.tcl
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Memory clock pins leave the net while the tree is built. On one tree with the
# registers, the builder clocks the macros well ahead of the flops and the memory
# inputs then take dozens of hold buffers each. They are hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "clk_core"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] memory clock pins taken off clk_core"

# The platform's clock wire is 51 ohm/um. The trunks run on M5 and above, at 19.
set_wire_rc -clock -layer M5
# One strong buffer through the tree, clusters of up to 30 flops within 30 um, and no
# level balancing, which added delay buffers on the free branches.
set_dont_use $slvt_cells
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# Each memory clock pin gets a buffer of its own, fed from the same net as the nearest
# leaf buffer of the ungated tree, so that it arrives with the flops of that leaf. A
# leaf behind a clock gate would stop the memory's clock with the gate, and a memory
# clock pin loads a leaf as much as fifty flops.
proc ungated {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq "clk_core"} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

proc leaf_drivers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} continue
    set flops 0
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match *DFF* [[[$sink getInst] getMaster] getName]] || [string match SDF* [[[$sink getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops > 0 && [ungated $inst]} {
      lappend found $inst
    }
  }
  return $found
}

set leaves [leaf_drivers]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set macro [$iterm getInst]
  set name "clkbuf_macro_[string map {/ _} [$macro getName]]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 3 * $dbu}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s buffered from the input of %s, %.1f um away" \
    [$macro getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# the tree is in: port budgets now follow the registers' mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup first, SLVT allowed on critical cells, then hold at the fast corner with a margin
# for flat timing at the pair
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage_db
