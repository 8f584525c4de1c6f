# clock arrival at both instances' clock pins, at the one corner that PAIR_CORNER names
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PAIR_SDC)
read_spef $::env(PAIR_RESULTS)/6_final.spef
set_propagated_clock [all_clocks]

set worst 0.0
foreach clock {clk_core clk_ring} {
  report_clock_latency -clock $clock -digits 1
  set arrivals {}
  foreach inst {u_west u_east} {
    set pin [get_pins $inst/$clock]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts [format "tap %-5s %-8s %-6s late %6.1f ps  early %6.1f ps" $::env(PAIR_CORNER) $clock $inst $late $early]
    lappend arrivals $late $early
  }
  lassign $arrivals west_late west_early east_late east_early
  set difference [expr {max(abs($west_late - $east_late), abs($west_early - $east_early))}]
  set worst [expr {max($worst, $difference)}]
  puts [format "tap %-5s %-8s difference %.1f ps" $::env(PAIR_CORNER) $clock $difference]
}
if {$worst > $::env(PAIR_TAP_LIMIT_PS)} {
  error "tap: the instances' clock arrivals differ by [format %.1f $worst] ps"
}
