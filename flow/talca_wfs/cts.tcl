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

# regions of the distribution
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set columns 4
set rows 4
proc region_of {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($::columns - 1, $x * $::columns / $::width)}]
  set row [expr {min($::rows - 1, $y * $::rows / $::height)}]
  return "$column$row"
}

# Buffers go at the points of the distribution, moved off the memories and their
# halos to the nearer side. The rows stop 2 um from a memory, and a buffer at a
# row's end hangs on one M5 strap pair of the rails (the mode table's clock buffer
# and a tap there read 0.57% of VSS drop), so the buffers keep 6 um away.
set macro_clearance [expr {6 * $dbu}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo $macro_clearance
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc blocked {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc legal_point {x y} {
  set box [blocked $x $y]
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    set best ""
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      while {[set other [blocked $cx $cy]] ne ""} {
        set cx [expr {$cx < $x ? [lindex $other 0] : ($cx > $x ? [lindex $other 2] : $cx)}]
        set cy [expr {$cy < $y ? [lindex $other 1] : ($cy > $y ? [lindex $other 3] : $cy)}]
        if {$cx == $x && $cy == $y} break
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {[blocked $cx $cy] eq "" && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $cx $cy]
      }
    }
    lassign $best distance x y
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[legal_point $x $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Registers that capture an input port are clocked one stage early, from the quadrant
# buffer. Their inputs have no hold margin against the registers' mean arrival, while
# their setup has hundreds of picoseconds to spare.
set input_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk_|rst_|scan_)} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {DFF|SDF} $cell] && [[$iterm getMTerm] getName] eq "D"} {
        dict set input_registers $inst 1
      }
    }
  }
}

# sinks of clk_core: free registers, input registers and clock gates, each gate's
# registers by region
set root [[$block findBTerm clk_core] getNet]
set free {}
set early {}
set gates {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        dict lappend gated [region_of $sink] $sink
      }
    }
    dict set gates $inst $gated
  } elseif {[dict exists $input_registers $inst]} {
    dict lappend early [region_of $iterm] $iterm
  } else {
    dict lappend free [region_of $iterm] $iterm
  }
  $iterm disconnect
}

# a few input registers alone would come far ahead of the rest, so they stay free
set smallest_group 8
dict for {region sinks} $early {
  if {[llength $sinks] < $smallest_group} {
    dict lappend free $region {*}$sinks
    dict unset early $region
  }
}

# Groups of more than 120 registers are split along their longer side, so that the
# tree below every gate and free buffer has two levels.
set largest_group 120
proc split_group {sinks limit} {
  set count [expr {([llength $sinks] + $limit - 1) / $limit}]
  if {$count < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap sink $sinks {list [lindex [[$sink getInst] getLocation] $axis] $sink}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * [llength $sorted] / $count}]
    set last [expr {($i + 1) * [llength $sorted] / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}
proc region_distance {a b} {
  return [expr {abs([string index $a 0] - [string index $b 0]) + abs([string index $a 1] - [string index $b 1])}]
}
# A gate gets a copy in every region that holds two or more of its registers, so that
# gated and free registers pass the same number of stages and no leaf reaches into a
# far region. A lone register goes to the nearest copy, because the builder puts no
# buffer on a net with one sink.
set smallest_copy 2
set copies {}
set leaf_nets {}
dict for {gate groups} $gates {
  set kept {}
  set largest ""
  dict for {region sinks} $groups {
    if {[llength $sinks] >= $smallest_copy} {
      lappend kept $region
    }
    if {$largest eq "" || [llength $sinks] > [llength [dict get $groups $largest]]} {
      set largest $region
    }
  }
  if {![llength $kept]} {
    set kept [list $largest]
  }
  set merged {}
  dict for {region sinks} $groups {
    set target $region
    if {$region ni $kept} {
      set target [lindex $kept 0]
      foreach other $kept {
        if {[region_distance $region $other] < [region_distance $region $target]} {
          set target $other
        }
      }
    }
    dict lappend merged $target {*}$sinks
  }

  set master [$gate getMaster]
  set output [[$gate findITerm GCLK] getNet]
  dict for {region sinks} $merged {
    set part 0
    foreach group [split_group $sinks $largest_group] {
      if {$region eq $largest && $part == 0} {
        set copy $gate
        set net $output
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_r${region}_$part"]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_r${region}_$part"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          $sink disconnect
          $sink connect $net
        }
      }
      $copy setLocation {*}[legal_point {*}[centroid $group]]
      $copy setPlacementStatus PLACED
      dict lappend copies $region [$copy findITerm CLK]
      lappend leaf_nets $net
      incr part
    }
  }
}
puts "cts: [dict size $gates] clock gates, [llength $leaf_nets] after copies by region"

# Trunk from the pin to the middle of the die, then an H-tree of two levels, so that
# the sixteen region taps lie at the same wire length from the pin. Each tap drives
# its region's gate copies and one buffer for the free registers.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [$pin_box yMax]
set middle_x [expr {$width / 2}]
set middle_y [expr {$height / 2}]
set trunk [clock_buffer clock_root BUFx24_ASAP7_75t_L $pin_x $pin_y $root]
set trunk [clock_buffer clock_trunk BUFx24_ASAP7_75t_L [expr {($pin_x + $middle_x) / 2}] [expr {($pin_y + $middle_y) / 2}] $trunk]

set quadrants {}
set taps 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set region "$column$row"
    set loads {}
    if {[dict exists $copies $region]} {
      set loads [dict get $copies $region]
    }
    if {![dict exists $free $region] && ![dict exists $early $region] && ![llength $loads]} continue

    set quadrant "[expr {$column / 2}][expr {$row / 2}]"
    if {![dict exists $quadrants $quadrant]} {
      set x [expr {(2 * ($column / 2) + 1) * $width / 4}]
      set y [expr {(2 * ($row / 2) + 1) * $height / 4}]
      # Each quadrant has a middle buffer of its own, so that its wire is a net of its
      # own. On one shared net the west quadrants came 30 ps after the east ones at SS.
      set middle [clock_buffer clock_middle_$quadrant BUFx24_ASAP7_75t_L $middle_x $middle_y $trunk]
      dict set quadrants $quadrant [clock_buffer clock_quadrant_$quadrant BUFx16f_ASAP7_75t_L $x $y $middle]
    }
    if {[dict exists $early $region]} {
      set part 0
      foreach group [split_group [dict get $early $region] $largest_group] {
        set net [clock_buffer clock_input_${region}_$part BUFx12_ASAP7_75t_L {*}[centroid $group] [dict get $quadrants $quadrant]]
        foreach sink $group {
          $sink connect $net
        }
        lappend leaf_nets $net
        incr part
      }
    }
    if {![dict exists $free $region] && ![llength $loads]} continue
    set x [expr {(2 * $column + 1) * $width / 8}]
    set y [expr {(2 * $row + 1) * $height / 8}]
    set tap [clock_buffer clock_tap_$region BUFx16f_ASAP7_75t_L $x $y [dict get $quadrants $quadrant]]
    incr taps
    foreach load $loads {
      $load connect $tap
    }
    if {[dict exists $free $region]} {
      set part 0
      foreach group [split_group [dict get $free $region] $largest_group] {
        set net [clock_buffer clock_free_${region}_$part BUFx12_ASAP7_75t_L {*}[centroid $group] $tap]
        foreach sink $group {
          $sink connect $net
        }
        lappend leaf_nets $net
        incr part
      }
    }
  }
}
puts "cts: [dict size $quadrants] quadrants, $taps region taps"

# The trunk nets are routed at twice the spacing. Without the rule the global router
# took the trunk and some middle nets through M2 or round crowded tracks, and one
# quadrant came up to 35 ps after the others. A double width as well left 120
# rect-only markers at the wide wires' bends and vias (run 11).
create_ndr -name clock_trunk -spacing {*2}
foreach net [$block getNets] {
  if {[regexp {^clock_(root|trunk|middle|quadrant|tap)_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
detailed_placement

# The platform's clock wire is 51 ohm/um. The trunks run on M5 and above, at 19.
set_wire_rc -clock -layer M5
# leaf trees under the gates and free buffers, clusters of up to 30 flops within 30 um
set_dont_use $slvt_cells
clock_tree_synthesis \
  -clk_nets [join [concat [lmap net $leaf_nets {$net getName}] clk_ring]] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# The builder can hang a lone register on a leaf far away (the ring reset synchronizer
# sits 90 um from the ring node), and its clock pin then sees a slow edge. Sinks more
# than 40 um from their leaf get a buffer of their own beside them, fed from the
# leaf's input.
set far_limit [expr {40 * $dbu}]
set far_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set far {}
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {![$sink isInputSignal] || ![[[$sink getInst] getMaster] isSequential]} continue
    lassign [[$sink getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > $far_limit} {
      lappend far $sink
    }
  }
  if {![llength $far]} continue
  set net [clock_buffer clkbuf_far_$far_buffers BUFx12_ASAP7_75t_L {*}[centroid $far] [[$inst findITerm A] getNet]]
  foreach sink $far {
    $sink disconnect
    $sink connect $net
  }
  puts "cts: [llength $far] sinks of [$inst getName] moved to clkbuf_far_$far_buffers"
  incr far_buffers
}

# Each memory clock pin gets a buffer of its own, fed one level above the nearest leaf
# buffer of the ungated tree, so that it arrives a little ahead of that leaf's flops
# and their paths into the memory meet its 50 ps hold with less padding. A leaf
# behind a clock gate would stop the memory's clock with the gate, and a memory clock
# pin loads a leaf as much as fifty flops.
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
  set feed [[$best findITerm A] getNet]
  foreach driver [$feed getITerms] {
    if {[$driver isOutputSignal] && [string match clkbuf* [[$driver getInst] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $macro_clearance}]
  } else {
    set x [expr {[$box xMax] + $macro_clearance}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s buffered from the input of %s, %.1f um away" \
    [$macro getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# scan chains along the tree, ahead of hold repair
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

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
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $delay_cells

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage_db
