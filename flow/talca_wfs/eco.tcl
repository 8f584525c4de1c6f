source $::env(FLOW_SCRIPTS)/routed_load.tcl
source $::env(FLOW_SCRIPTS)/route_hold.tcl

set block [ord::get_db_block]

# The stage runs twice. The repair pass swaps flavours, resizes cells for setup and adds
# hold buffers, and routes the changed nets; the final pass, on a fresh extraction of
# that route, swaps flavours only, so that no wire moves.
set eco_pass $::env(ECO_PASS)
if {$eco_pass ni {repair final}} {
  error "eco: ECO_PASS is '$eco_pass', not repair or final"
}

# the nets that the stage routes, and their neighbours that it frees at a marker,
# compared with every net's wires after the stage
if {$eco_pass eq "repair"} {
  close [open $::env(REPORTS)/5_4_eco_nets.txt w]
  close [open $::env(REPORTS)/5_4_eco_neighbours.txt w]
}

# hold margin that the swaps aim at
set eco_hold_margin 2
# Margins below which the repair pass resizes cells for setup and adds hold buffers.
# The flow's extraction read setup as sign-off did and hold 4.3 ps below it at FF
# (run 11: +5.7 and -0.8 ps after the swaps, against sign-off's +5.7 and +3.5 ps),
# and the route of the changed nets moves both again (run 12, before the other nets
# were held: setup +8.5 to +8.8 ps, hold +8.3 to +7.5 ps). Both margins are 8 ps, so
# that sign-off keeps a few picoseconds after either difference.
set eco_setup_margin 8
set eco_buffer_margin 8

# parasitics of the routed database, extracted in a session of their own
set spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
puts [format "eco: before, setup %.1f ps at slow, hold %.1f ps at fast" $setup_before $hold_before]
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# pins over their slew limit at either corner, from the timer's own report
proc slew_violators {} {
  set pins {}
  foreach corner {slow fast} {
    set file $::env(REPORTS)/5_4_eco_slew_$corner.rpt
    sta::redirect_file_begin $file
    report_check_types -max_slew -violators -corner $corner
    sta::redirect_file_end
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] && [lsearch $pins $pin] < 0} {
        lappend pins $pin
      }
    }
    close $stream
  }
  return $pins
}
set slew_before [llength [slew_violators]]
puts "eco: before, $slew_before pins over their slew limit"

if {$eco_pass eq "repair"} {
  set enough [expr {$setup_before >= $eco_setup_margin && $hold_before >= $eco_buffer_margin}]
} else {
  set enough [expr {$setup_before >= 0 && $hold_before >= $eco_hold_margin}]
}
if {$enough && $slew_before == 0} {
  puts "eco: nothing to repair"
  write_stage_db
  exit 0
}

# First the cells are swapped between the LVT and SLVT flavours, which share their
# footprint and pins, so no wire moves. In the repair pass, misses left after that get
# resized cells and hold buffers, with an incremental route of the changed nets (below).
proc twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $name "_ASAP7_75t_$flavour" twin_name] || $twin_name eq $name} {
    return ""
  }
  return [[ord::get_db] findMaster $twin_name]
}

proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [lsearch $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

set swaps 0
for {set round 0} {$round < 20 && [worst_slack -max -corner slow] < 0} {incr round} {
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    foreach inst [path_cells $path_end] {
      set master [twin $inst SL]
      if {$master ne "" && [string match *_L [[$inst getMaster] getName]] && ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
        $inst swapMaster $master
        incr swaps
      }
    }
  }
}
puts "eco: $swaps cells swapped to SLVT for setup"


# hold: SLVT cells on a failing hold path go back to LVT
set swaps 0
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin -group_path_count 200 -endpoint_path_count 1] {
  foreach inst [path_cells $path_end] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      $inst swapMaster [twin $inst L]
      incr swaps
    }
  }
}
puts "eco: $swaps cells swapped back to LVT for hold"

# A pin over its slew limit gets the SLVT twin of its net's driver. This moved no pin
# under the limit in run 10a, where they were 10 ps and more over, and serves pins
# that end within a few picoseconds of it (run 11: one reset fanout pin at the limit).
set swaps 0
foreach name [slew_violators] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [twin $inst SL]
    if {$master ne "" && [string match *_L [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      incr swaps
    }
  }
}
puts "eco: $swaps drivers swapped to SLVT for slew"

# A hold miss with no SLVT cell on its data path, such as an input port into its
# first flop or a memory's data pin, gets its capture clock earlier: the leaf buffer
# that clocks the flop, or the memory's own clock buffer, becomes SLVT.
set swaps 0
for {set round 0} {$round < 5 && [worst_slack -min -corner fast] < 0} {incr round} {
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    foreach pin [get_pins -of_objects [get_cells -of_objects [$path_end pin]]] {
      if {![regexp {^(CLK|clk|wclk|rclk)$} [get_property $pin lib_pin_name]]} continue
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [twin $leaf SL]
      if {$master ne "" && [string match BUF*_L [[$leaf getMaster] getName]]} {
        $leaf swapMaster $master
        incr swaps
      }
    }
  }
}
puts "eco: $swaps clock leaf buffers swapped to SLVT for hold"


puts [format "eco: after the swaps, setup %.1f ps at slow, hold %.1f ps at fast" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Hold buffers and resized cells on the routed block: fill out, incremental global
# route around the repair, legalization of the new and resized cells only, the wires
# of every net whose pins changed or moved destroyed, and a detailed route.
proc eco_time {label} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $label"
}
# each signal net's pins, with their cells' master, place and orientation
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc eco_route {} {
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc $::env(REPORTS)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed 1 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  eco_time "route done, $violations violations"
  if {$violations != 0} {
    error "eco: the route left $violations violations"
  }
}

# ECO_ROUTE_REPAIR=0 leaves the resized cells, hold buffers and their route out, so
# that the stage only swaps flavours and moves no wire (see the Makefile's eco target).
set eco_route_repair [expr {![info exists ::env(ECO_ROUTE_REPAIR)] || $::env(ECO_ROUTE_REPAIR)}]
if {!$eco_route_repair} {
  puts "eco: resized cells and hold buffers left out (ECO_ROUTE_REPAIR=0)"
}
if {$eco_route_repair && $eco_pass eq "repair" && ([worst_slack -max -corner slow] < $eco_setup_margin || [worst_slack -min -corner fast] < $eco_buffer_margin)} {
  eco_time "repair on the routed block, setup margin $eco_setup_margin ps, hold margin $eco_buffer_margin ps"
  set pins_before [net_pins]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  # setup: cells resized or swapped to SLVT in place, no buffers, so that a repair
  # adds no long new nets
  if {[worst_slack -max -corner slow] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -skip_last_gasp
  }
  # hold: the HB delay cells and LVT buffers
  set_dont_use $slvt_cells
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $eco_buffer_margin
  set_dont_use $delay_cells
  unset_dont_use $slvt_cells
  eco_time [format "after the repair, setup %.1f ps at slow, hold %.1f ps at fast (changed nets estimated)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

  # new cells and cells of another master are legalized; the rest stay locked
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $changed] new or resized cells, [llength $locked] cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of the nets whose pins changed or moved
  set destroyed {}
  dict for {name list} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend destroyed $name
    }
  }
  puts "eco: wires of [llength $destroyed] more nets destroyed"
  global_route -end_incremental
  eco_time "global route done"

  # the nets left for the router (repair_timing already took the wires of the nets it split)
  set unrouted {}
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  puts "eco: [llength $unrouted] nets to route, $unguided of them without guides"
  set stream [open $::env(REPORTS)/5_4_eco_nets.txt w]
  puts $stream [join [lsort $unrouted] "\n"]
  close $stream

  set held [hold_nets]
  eco_route
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 10
    eco_route
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS)/5_4_eco_antennas.rpt
  release_nets $held

  # the held nets lost their parasitics when their pins were disconnected
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }

  # fill of both flavours, as fill.tcl
  set fillers {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  check_placement -verbose
  eco_time "fill done"
}

puts [format "eco: after the %s pass, setup %.1f ps at slow, hold %.1f ps at fast, %d pins over their slew limit (changed nets estimated)" $eco_pass [worst_slack -max -corner slow] [worst_slack -min -corner fast] [llength [slew_violators]]]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
write_stage_db
