source $::env(FLOW_SCRIPTS)/routed_load.tcl

set block [ord::get_db_block]

# hold margin that the swaps aim at
set eco_hold_margin 2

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

if {$setup_before >= 0 && $hold_before >= $eco_hold_margin && $slew_before == 0} {
  puts "eco: nothing to repair"
  write_stage_db
  return
}

# The routed database is changed only by swapping cells between the LVT and SLVT
# flavours, which share their footprint and pins, so no wire moves. A detailed route
# after an incremental global route rerouted every net over the old wires here
# (over a million violations in its first iteration), so repairs that add cells wait
# for a new run of the routing stages.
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


puts [format "eco: after, setup %.1f ps at slow, hold %.1f ps at fast, %d pins over their slew limit" [worst_slack -max -corner slow] [worst_slack -min -corner fast] [llength [slew_violators]]]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
write_stage_db
