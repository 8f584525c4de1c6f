# Usage: scripts/flat_timing.sh, which runs this file in sta once for each corner:
#   setup at slow, hold at fast, with FLAT_CORNER, FLAT_PAIR_NETLIST, FLAT_PAIR_SPEF,
#   FLAT_BLOCK_NETLIST, FLAT_BLOCK_SPEF, FLAT_SDC and FLAT_REPORTS set.

set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set check [dict get {slow max typical max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set reports $::env(FLAT_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc stop {message} {
  puts "flat_timing: FAIL $::corner: $message"
  exit 1
}
foreach variable {FLAT_PAIR_NETLIST FLAT_BLOCK_NETLIST FLAT_SDC} {
  if {![file exists $::env($variable)]} {
    stop "no file $::env($variable)"
  }
}
foreach variable {FLAT_PAIR_SPEF FLAT_BLOCK_SPEF} {
  if {$::env($variable) ne "" && ![file exists $::env($variable)]} {
    stop "no parasitics $::env($variable)"
  }
}

# cells of this corner only; the memories have a typical view only
suppress_msg 1212
suppress_msg 1140
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
      if {[string match *250407* $lib]} continue
      read_liberty $lib
    }
  }
}
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$name.lib
}
set_cmd_units -time ps -capacitance fF

# the block's netlist is read first, so both instances link to it and not to a view
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_PAIR_NETLIST)
link_design talca_wfs_pair

proc read_parasitics {} {
  if {$::env(FLAT_PAIR_SPEF) ne ""} {
    read_spef $::env(FLAT_PAIR_SPEF)
  }
  if {$::env(FLAT_BLOCK_SPEF) ne ""} {
    foreach instance {u_west u_east} {
      read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
    }
  }
}

# Parasitics go in before the constraints, so that the mean clock arrival is measured
# on the extracted tree, and again after them, because a load set later is otherwise
# left out of the annotated nets.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics
set_propagated_clock [all_clocks]

# Inside each instance the two clocks meet only at the register handshake. The block's
# own constraints bound it, and the pair's do not repeat them, because the views hold
# no path between the clocks.
foreach {from to} {clk_ring clk_core clk_core clk_ring} {
  set_max_delay 941 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

set parasitics [lmap variable {FLAT_PAIR_SPEF FLAT_BLOCK_SPEF} {
  expr {$::env($variable) eq "" ? "none" : [file tail $::env($variable)]}
}]
puts "flat_timing: $corner $check_name, [file tail $::env(FLAT_PAIR_NETLIST)] with [file tail $::env(FLAT_BLOCK_NETLIST)],\
  parasitics of the pair [lindex $parasitics 0], of each instance [lindex $parasitics 1]"

# groups of paths through the instances' pins, clock pins left out
proc instance_pins {instance direction patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins $instance/$pattern] {
      if {[get_property $pin direction] eq $direction && ![string match clk_* [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set west_outputs [instance_pins u_west output {pix_out_* res_out_* ring_out_*}]
set west_inputs [instance_pins u_west input *]
set east_outputs [instance_pins u_east output *]

# The matched outputs of u_west drive only the matched inputs of u_east. A second
# -through on those inputs would match nothing, because both pins lie on one wire.
set groups [list \
  all {} \
  west_to_east [list -through $west_outputs] \
  inputs_to_west [list -from [all_inputs -no_clocks] -through $west_inputs] \
  east_to_outputs [list -through $east_outputs -to [all_outputs]]]

set failures 0
foreach {group options} $groups {
  set ends [find_timing_paths -path_delay $check {*}$options -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "flat_timing: FAIL $corner: $group has no $check_name path"
    incr failures
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends {
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }]] 0]
  lassign $worst slack startpoint endpoint

  # A new search frees the path ends of the last one.
  set endpoints [llength [find_timing_paths -path_delay $check {*}$options -group_path_count 100000 -slack_max -0.001]]
  puts [format "flat_timing: %-16s %s slack %7.1f ps, %d endpoints below zero, %s to %s" \
    $group $check_name $slack $endpoints $startpoint $endpoint]
  report_checks -path_delay $check {*}$options -format full_clock_expanded -digits 1 > $reports/${corner}_$group.rpt
  if {$slack < 0} {
    puts "flat_timing: FAIL $corner: $group $check_name slack [format %.1f $slack] ps"
    incr failures
  }
}

report_parasitic_annotation

if {$failures} {
  exit 1
}
puts "flat_timing: PASS $corner $check_name"
