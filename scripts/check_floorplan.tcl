# Run by make check-floorplan, which exports the flow's settings. CHECK_DB names
# another database; CHECK_BREAK damages the loaded design first (check_floorplan_test.sh).

set results $::env(RESULTS)
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_4_detail_place.odb"}]
read_db $db_file
source $::env(FLOW_SCRIPTS)/synchronizers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "check_floorplan: no macro $pattern"
}

# deliberate faults for the check's own test
if {[info exists ::env(CHECK_BREAK)]} {
  switch $::env(CHECK_BREAK) {
    macro_orientation {
      set bank [macro *u_coef_bank1*]
      $bank setPlacementStatus PLACED
      $bank setOrient R0
    }
    east_pin_track {
      set bpin [lindex [[$block findBTerm {pix_out_data[5]}] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [$box xMin] [expr {[$box yMin] + 96}] [$box xMax] [expr {[$box yMax] + 96}]
    }
    scan_chain {
      foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          [$inst findITerm SI] disconnect
          break
        }
      }
    }
    outline {
      set die [$block getDieArea]
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(1.728 * $dbu)}] [$die yMax]]
    }
    open_supply {
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          [$inst findITerm VDD] disconnect
          break
        }
      }
    }
    default {
      error "check_floorplan: unknown fault $::env(CHECK_BREAK)"
    }
  }
  puts "check_floorplan: broke the design with $::env(CHECK_BREAK)"
}

# flow settings
foreach {name expected} {DIE_OUTLINE {169.344 130.950} CORE_UTILIZATION 54 OUTLINE_RATIO 1.3 MACRO_HALO 2.0 SCAN_CHAINS_CORE 8 SCAN_CHAINS_RING 1 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 NUM_CORES 8} {
  if {$::env($name) != $expected} {
    fail "$name is $::env($name), the plan says $expected"
  }
}
if {$::env(MACRO_CHANNEL) < 14.0 + 2 * $::env(MACRO_HALO)} {
  fail "MACRO_CHANNEL $::env(MACRO_CHANNEL) leaves rows under 14 um"
}
if {[lsearch $::env(DONT_USE_CELLS) DFFHQx4*] < 0} {
  fail "DFFHQx4 is not kept out of synthesis"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.3) > 0.013} {
  fail [format "outline is %.3f wide for 1 high, not 1.3" $ratio]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization < 54.0 || $utilization > 75.0} {
  fail [format "utilization %.1f%% lies outside 54%% to 75%%" $utilization]
}
puts [format "check_floorplan: outline %.3f:1, utilization %.1f%%" $ratio $utilization]

# the stated outline against the database
lassign $::env(DIE_OUTLINE) die_width die_height
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set stated_die [list 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set stated_core [list $margin $margin [expr {[lindex $stated_die 2] - $margin}] [expr {[lindex $stated_die 3] - $margin}]]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] != $stated_die} {
  fail [format "die is %.3f x %.3f um, the stated outline is %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]
}
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] != $stated_core} {
  fail "core is not the stated outline less $::env(CORE_MARGIN) um on each side"
}
set derived_property [odb::dbStringProperty_find $block derived_die]
if {$derived_property == "NULL"} {
  fail "the database holds no outline derived from the synthesized area"
} else {
  # the outline check compares the derivation with the stated outline
  lassign [$derived_property getValue] derived_width derived_height
  puts [format "check_floorplan: die %.3f x %.3f um as stated; the synthesized area derives %.3f x %.3f um" \
    $die_width $die_height $derived_width $derived_height]
}

# macros: placed, inside the core, apart, facing their channels, clock pins south
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  # The band is the tallest bank plus eight rows: one for rounding to the row grid
  # and up to seven by which the macro stage moves a memory to put its pins on track.
  if {[$box yMin] < [$core yMax] - round(84.0 * $dbu) - 8 * round(0.27 * $dbu)} {
    fail "[$inst getName] is not in the north band"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  set clock [expr {[$inst findITerm clk] ne "NULL" ? [$inst findITerm clk] : [$inst findITerm wclk]}]
  set clock_box [$clock getBBox]
  if {[$clock_box yMax] > ([$box yMin] + [$box yMax]) / 2} {
    fail "[$inst getName] has its clock pin in the north half"
  }
}
foreach {pattern orientation pins} {
  *u_coef_bank0* R180 east *u_coef_bank1* MX west *u_coef_bank2* R180 east *u_coef_bank3* MX west
  *u_acc_even* R180 east *u_acc_odd* MX west *u_mode_table* MX west} {
  set inst [macro $pattern]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], the plan says $orientation"
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "wclk"}]] getBBox]
  set side [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] ? "west" : "east"}]
  if {$side ne $pins} {
    fail "[$inst getName] has its pins $side, the plan says $pins"
  }
}

# channels between the banks of a pair: wide enough for tapped rows, or empty
foreach {west east} {*u_coef_bank0* *u_coef_bank1* *u_coef_bank2* *u_coef_bank3* *u_acc_even* *u_acc_odd*} {
  set width [um [expr {[[[macro $east] getBBox] xMin] - [[[macro $west] getBBox] xMax]}]]
  if {$width < 14.0 + 2 * $::env(MACRO_HALO)} {
    fail [format "channel %s to %s is %.2f um wide" $west $east $width]
  }
}

# halos: no row, and once legalized no standard cell, within the halo of a macro
proc near_macro {box} {
  foreach macro_inst $::macros {
    set keep [$macro_inst getBBox]
    if {[$box xMin] < [$keep xMax] + $::halo && [$keep xMin] - $::halo < [$box xMax] && [$box yMin] < [$keep yMax] + $::halo && [$keep yMin] - $::halo < [$box yMax]} {
      return $macro_inst
    }
  }
  return ""
}
set row_origins {}
foreach row [$block getRows] {
  set macro_inst [near_macro [$row getBBox]]
  if {$macro_inst ne ""} {
    fail "row [$row getName] enters the halo of [$macro_inst getName]"
  }
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "check_floorplan: cells are not legalized yet, so only the rows are held to the halos"
}
set intruders 0
foreach inst [$block getInsts] {
  if {!$legal || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro_inst $macros {
    set keep [$macro_inst getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the halo of [$macro_inst getName]"
      }
    }
  }
}

# supplies: every supply pin on a net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins are not connected"
}

# pins: sides, layers, and west and east twins on one track and layer
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set twins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "$name has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set place [pin_place $name]
  if {![llength $place]} {
    fail "$name has no pin"
    continue
  }
  lassign $place layer x0 y0 x1 y1
  if {[regexp {^(pix|res|ring)_in_(.*)$} $name -> group rest]} {
    set twin [pin_place ${group}_out_$rest]
    if {$x0 != [$die xMin]} {
      fail "$name is not on the west edge"
    }
    if {$layer ni {M4 M6}} {
      fail "$name is on $layer"
    }
    if {[lindex $twin 0] ne $layer || [lindex $twin 2] != $y0 || [lindex $twin 4] != $y1 || [lindex $twin 3] != [$die xMax]} {
      fail "$name and its east twin differ: $place against $twin"
    }
    incr twins
  } elseif {[regexp {^coef_} $name]} {
    if {$y1 != [$die yMax] || $layer ni {M5 M7}} {
      fail "$name is not on the north edge on M5 or M7"
    }
    set over 0
    foreach {west east} {*u_coef_bank0* *u_coef_bank1* *u_coef_bank2* *u_coef_bank3*} {
      if {$x0 >= [[[macro $west] getBBox] xMax] && $x1 <= [[[macro $east] getBBox] xMin]} {
        set over 1
      }
    }
    if {!$over} {
      fail "$name is not above a bank channel"
    }
  } elseif {[regexp {_out_} $name]} {
    continue
  } else {
    if {$y0 != [$die yMin] || $layer ni {M5 M7}} {
      fail "$name is not on the south edge on M5 or M7"
    }
    if {[um [expr {$x0 - [$die xMin]}]] > 0.1 * [um [$die dx]]} {
      fail "$name is not near the south-west corner"
    }
  }
}
if {$twins != 127} {
  fail "$twins west and east twins, the plan has 127"
}

# scan chains: traced from each scan_in through scan inputs and buffers to a scan_out
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set next [[$driver findITerm $input] getNet]
      }
    }
    set net $next
  }
  return ""
}

set first_stages [dict keys [synchronizer_stages $results/1_2_yosys.v]]
set chained {}
set chains_core 0
set chains_ring 0
for {set port 0} {$port < 9} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set clocks {}
  set end ""
  set last ""
  while {1} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $port forks or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $chained $object]} {
      fail "chain $port loops at [$object getName]"
      break
    }
    dict set chained $object $port
    lappend clocks [clock_port $object]
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$port\]"} {
    fail "chain $port ends at '$end'"
  }
  if {$last ne "" && $last in $first_stages} {
    fail "chain $port ends on the synchronizer stage [$last getName]"
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$port < 8 ? "clk_core" : "clk_ring"}]
  if {$clocks ne $expected} {
    fail "chain $port runs on '$clocks', the plan says $expected"
  } elseif {$expected eq "clk_core"} {
    incr chains_core
  } else {
    incr chains_ring
  }
  puts "check_floorplan: chain $port, $length flops on $clocks"
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match DFFH* $cell] || [string match DFFL* $cell]} {
    fail "[$inst getName] is a $cell, not a scan flop"
  } elseif {[string match SDF* $cell] && ![dict exists $chained $inst]} {
    fail "[$inst getName] is on no chain"
  }
}
if {$chains_core != 8 || $chains_ring != 1} {
  fail "$chains_core chains on clk_core and $chains_ring on clk_ring"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
