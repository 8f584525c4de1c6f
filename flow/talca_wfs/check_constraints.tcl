# One mode's constraints on a placed database: every name matches, every endpoint
# is constrained. MODE_SDC names the file.
source $::env(FLOW_SCRIPTS)/load.tcl

sta::redirect_string_begin
read_sdc $::env(MODE_SDC)
set read_messages [sta::redirect_string_end]
puts $read_messages

# OpenSTA passes no clock edge through an ICG whose test input is held at 1, which
# leaves every register behind it unclocked here, while sign-off times them. This
# session alone opens the test input to 0 so that the same endpoints are judged.
suppress_message STA 1521
set held 0
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_case_analysis 0 $pin
    incr held
  }
}
puts "check_constraints: $held clock gates held open by the test input"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts $setup_messages

# an endpoint that only a set_max_delay bounds (an asynchronous input) counts as constrained
proc bounded {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return 0
  }
  foreach path_end [find_timing_paths -to $pins -path_delay max] {
    if {[get_property $path_end slack] ne "INF"} {
      return 1
    }
  }
  return 0
}

set failures 0
set unconstrained 0
foreach line [split $read_messages\n$setup_messages "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    if {[bounded $name]} {
      puts "check_constraints: $name is bounded by a set_max_delay alone"
      continue
    }
    puts "check_constraints: FAIL unconstrained $name"
    incr failures
  } elseif {[regexp {WARNING|ERROR|not found|loop} $line]} {
    puts "check_constraints: FAIL $line"
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "check_constraints: [file tail $::env(MODE_SDC)] PASS"
