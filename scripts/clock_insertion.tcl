# Usage: CHECK_DB=x.odb [CHECK_SPEF=x.spef] openroad -exit -no_init scripts/clock_insertion.tcl
# Run through make, which exports the flow's settings.

set latency_limit 350.0
set skew_limit 80.0
set checked_clock clk_core

set failures 0
proc fail {message} {
  puts "clock_insertion: FAIL $message"
  incr ::failures
}

if {![file exists $::env(CHECK_DB)]} {
  puts "clock_insertion: FAIL no database $::env(CHECK_DB)"
  exit 1
}
set ::env(INPUT_DB) $::env(CHECK_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

# Before the tree the clock ports drive every register directly, and the figures
# would only be those of an ideal clock.
foreach port {clk_core clk_ring} {
  set net [[$block findBTerm $port] getNet]
  set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  if {$loads == 0 || $loads > 16} {
    puts "clock_insertion: FAIL $port drives $loads pins, so $::env(CHECK_DB) has no clock tree"
    exit 1
  }
}

read_flow_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "clock_insertion: FAIL no parasitics $::env(CHECK_SPEF)"
    exit 1
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set parasitics [file tail $::env(CHECK_SPEF)]
} else {
  # Clock nets route on M4 to M7, so they are estimated with M5 wire as in the
  # clock tree stage, not the platform's default clock wire.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wire as M5"
}

# sinks: register clock pins, and every clock pin of the memories
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */[$master getName]] 0]] {
    if {[get_property $lib_pin is_clock]} {
      set name [$inst getName]/[get_property $lib_pin name]
      dict set sinks $name [get_pins $name]
    }
  }
}

# Latency of each sink: the late arrival of the rising edge at each corner, derates
# applied. The latency counts from the clock's edge at the pin, through the driver that
# the constraints give the clock port.
sta::find_timing_cmd 1
set corners {slow fast}
set latencies {}
set unclocked {}
dict for {name pin} $sinks {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] && $corner in $corners} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $corner $clock] || $time > [dict get $found $corner $clock]} {
        dict set found $corner $clock $time
      }
    }
  }
  $paths finish
  if {![dict exists $found slow]} {
    lappend unclocked $name
    continue
  }
  dict for {corner clocks} $found {
    dict for {clock time} $clocks {
      dict lappend latencies [list $corner $clock] [list $time $name]
    }
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no propagated clock, [lindex $unclocked 0] first"
}

puts "clock_insertion: [file tail $::env(CHECK_DB)], slow corner, $parasitics"
set slow {}
dict for {key items} $latencies {
  lassign $key corner clock
  if {$corner eq "slow"} {
    dict set slow $clock $items
  }
}
foreach clock [lsort [dict keys $slow]] {
  set ranked [lsort -real -index 0 [dict get $slow $clock]]
  lassign [lindex $ranked 0] earliest earliest_name
  lassign [lindex $ranked end] latest latest_name
  set skew [expr {$latest - $earliest}]
  puts [format "clock_insertion: %s, %d sinks, latency %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $ranked] $earliest $latest $skew]
  puts [format "clock_insertion: %s earliest %.1f ps at %s" $clock $earliest $earliest_name]
  foreach item [lrange [lreverse $ranked] 0 4] {
    puts [format "clock_insertion: %s late %.1f ps at %s" $clock {*}$item]
  }
  if {$clock ne $checked_clock} continue
  if {$latest > $latency_limit} {
    fail [format "%s latency %.1f ps at %s is above %.0f ps" $clock $latest $latest_name $latency_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps is above %.0f ps" $clock $skew $skew_limit]
  }
}
if {![dict exists $slow $checked_clock]} {
  fail "no sink is clocked by $checked_clock"
}

# Groups of the checked clock: registers on the paths of the ports of each edge, the
# memory clock pins, and the rest. A port's edge is found from its pin, and a register
# on paths of two edges counts with the first of west, east and north.
set die [$block getDieArea]
set port_sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    dict set port_sides [$bterm getName] west
  } elseif {[$box xMax] >= [$die xMax]} {
    dict set port_sides [$bterm getName] east
  } elseif {[$box yMax] >= [$die yMax]} {
    dict set port_sides [$bterm getName] north
  }
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set register_pins {}
dict for {name pin} $sinks {
  dict set register_pins [get_full_name [$pin instance]] $name
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![dict exists $port_sides $name] || [dict exists $clock_sources $name]} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set sides {}
if {[llength $inputs]} {
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port] || ![dict exists $register_pins [get_full_name [$pin instance]]]} continue
    set register [dict get $register_pins [get_full_name [$pin instance]]]
    lappend sides [dict get $port_sides [get_full_name [get_property $end startpoint]]] $register
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    if {![$pin is_top_level_port] && [dict exists $sinks [get_full_name $pin]]} {
      lappend sides [dict get $port_sides $name] [get_full_name $pin]
    }
  }
}
set group_of {}
foreach side {west east north} {
  foreach {found register} $sides {
    if {$found eq $side && ![dict exists $group_of $register]} {
      dict set group_of $register $side
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach {name pin} $sinks {
      if {[string first "[$inst getName]/" $name] == 0} {
        dict set group_of $name memories
      }
    }
  }
}

foreach corner $corners {
  if {![dict exists $latencies [list $corner $checked_clock]]} continue
  set groups {}
  foreach item [dict get $latencies [list $corner $checked_clock]] {
    lassign $item time name
    set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "rest"}]
    dict lappend groups $group $time
  }
  foreach group {west east north memories rest} {
    if {![dict exists $groups $group]} {
      puts "clock_insertion: $checked_clock $corner $group, no sinks"
      continue
    }
    set times [dict get $groups $group]
    puts [format "clock_insertion: %s %s %s, %d sinks, %.1f to %.1f ps, mean %.1f ps" \
      $checked_clock $corner $group [llength $times] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

if {$failures} {
  puts "clock_insertion: $failures failures"
  exit 1
}
puts "clock_insertion: PASS"
