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
  read_spef -corner slow $::env(CHECK_SPEF)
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

# Latency of each sink: the late arrival of the rising edge at the slow corner,
# derates applied.
# The latency counts from the clock's edge at the pin, through the driver that the
# constraints give the clock port.
sta::find_timing_cmd 1
set latencies {}
set unclocked {}
dict for {name pin} $sinks {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \^max (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
  }
  $paths finish
  if {![dict size $found]} {
    lappend unclocked $name
  }
  dict for {clock time} $found {
    dict lappend latencies $clock [list $time $name]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no propagated clock, [lindex $unclocked 0] first"
}

puts "clock_insertion: [file tail $::env(CHECK_DB)], slow corner, $parasitics"
foreach clock [lsort [dict keys $latencies]] {
  set ranked [lsort -real -index 0 [dict get $latencies $clock]]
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
if {![dict exists $latencies $checked_clock]} {
  fail "no sink is clocked by $checked_clock"
}

if {$failures} {
  puts "clock_insertion: $failures failures"
  exit 1
}
puts "clock_insertion: PASS"
