# Usage: scripts/flat_timing.sh, which runs this file in sta once for each mode and corner:
#   setup at slow, hold at fast, with FLAT_MODE, FLAT_CORNER, FLAT_PAIR_NETLIST, FLAT_PAIR_SPEF,
#   FLAT_BLOCK_NETLIST, FLAT_BLOCK_SPEF, FLAT_SDC and FLAT_REPORTS set. With FLAT_ARRIVALS set,
#   the session only writes the clock arrivals to MODE_CORNER.txt in that folder.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set check [dict get {slow max typical max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set reports $::env(FLAT_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc stop {message} {
  puts "flat_timing: FAIL $::mode $::corner: $message"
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
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
      if {[string match *250407* $lib]} continue
      read_liberty $lib
    }
  }

  # An ICG held open by scan_mode passes no rising edge, because the condition of its
  # falling-only arc disables the default arc. A copy without that condition is read,
  # as sign-off does, so that the gated registers stay clocked in shift mode.
  foreach lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib] {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} mended]} {
      stop "no clock gate arc to mend in $lib"
    }
    set copy $reports/[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file $mended
    close $file
    read_liberty $copy
  }
}
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach name $memories {
  read_liberty $lib_dir/$name.lib
}
set_cmd_units -time ps -capacitance fF

# the block's netlist is read first, so both instances link to it and not to a view
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_PAIR_NETLIST)
link_design talca_wfs_pair

# The pair's constraints take their port latencies for the corner that SIGNOFF_CORNER
# names, as in sign-off. Parasitics are read once, after the constraints, so that their
# loads are annotated. A second read before the timer had run added to the first and
# made the clock trees 13% slower.
set ::env(SIGNOFF_CORNER) $tag
source /opt/signoff/sdc.tcl
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PAIR_SPEF) ne ""} {
  read_spef $::env(FLAT_PAIR_SPEF)
}
if {$::env(FLAT_BLOCK_SPEF) ne ""} {
  foreach instance {u_west u_east} {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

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
puts "flat_timing: $mode $corner $check_name, [file tail $::env(FLAT_PAIR_NETLIST)] with [file tail $::env(FLAT_BLOCK_NETLIST)],\
  parasitics of the pair [lindex $parasitics 0], of each instance [lindex $parasitics 1]"

# clock arrival at each instance's clock pin and registers, early and late
sta::worst_slack_cmd max
set arrivals {}
foreach clock {clk_core clk_ring} {
  foreach instance {u_west u_east} {
    set tap {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $instance/$clock]]] {
      if {[get_property $pin direction] eq "output"} {
        set tap [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      }
    }
    if {![llength $tap]} {
      stop "no tap buffer drives $instance/$clock"
    }
    dict set arrivals $clock $instance tap $tap
  }
}
set sums {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $memories} continue
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set instance [lindex [split [get_full_name $pin] /] 0]
  foreach side {min max} {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      dict lappend times [lindex $key 0] $time
    }
    dict for {clock values} $times {
      dict lappend sums "$clock $instance $side" [tcl::mathfunc::$side {*}$values]
    }
  }
}
foreach clock {clk_core clk_ring} {
  foreach instance {u_west u_east} {
    set means {}
    foreach side {min max} {
      if {![dict exists $sums "$clock $instance $side"]} {
        stop "$clock reaches no register in $instance"
      }
      set values [dict get $sums "$clock $instance $side"]
      lappend means [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    dict set arrivals $clock $instance registers $means
    dict set arrivals $clock $instance count [llength $values]
  }
}

if {[info exists ::env(FLAT_ARRIVALS)]} {
  set measured $::env(FLAT_ARRIVALS)/${mode}_$corner.txt
  set file [open $measured w]
  dict for {clock instances} $arrivals {
    dict for {instance found} $instances {
      puts $file [format "%s %s %s %d %.2f %.2f %.2f %.2f" $tag $clock $instance [dict get $found count] \
        {*}[dict get $found tap] {*}[dict get $found registers]]
    }
  }
  close $file
  puts "flat_timing: $mode $corner clock arrivals in $measured"
  exit 0
}

set failures 0

# The virtual clocks of the port budgets must arrive with each instance's registers.
set latency_limit 5.0
foreach clock {clk_core clk_ring} {
  if {![info exists ::port_latency] || ![dict exists $::port_latency $mode $tag $clock]} {
    puts "flat_timing: FAIL $mode $corner: the constraints give ${clock}_ports no latency at $tag"
    incr failures
    continue
  }
  set latency [dict get $::port_latency $mode $tag $clock]
  foreach instance {u_west u_east} {
    lassign [dict get $arrivals $clock $instance registers] early late
    set off [expr {max(abs($early - [lindex $latency 0]), abs($late - [lindex $latency 1]))}]
    puts [format "flat_timing: %-16s registers of %s at %.1f to %.1f ps, %s_ports at %.1f to %.1f ps" \
      $clock $instance $early $late $clock {*}$latency]
    if {$off > $latency_limit} {
      puts [format "flat_timing: FAIL %s %s: %s_ports is %.1f ps off the registers of %s (at most %.1f)" \
        $mode $corner $clock $off $instance $latency_limit]
      incr failures
    }
  }
}

# instance pins by pattern, clock pins left out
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

# The matched outputs of u_west drive only the matched inputs of u_east. A second
# -through on those inputs would match nothing, because both pins lie on one wire.
set groups [list \
  all {} \
  pixel_in [list -from [get_ports pix_in_*]] \
  pixel_west_to_east [list -through [instance_pins u_west output pix_out_*]] \
  pixel_out [list -to [get_ports pix_out_*]] \
  result_in [list -from [get_ports res_in_*]] \
  result_west_to_east [list -through [instance_pins u_west output res_out_*]] \
  result_out [list -to [get_ports res_out_*]] \
  ring_in [list -from [get_ports ring_in_*]] \
  ring_west_to_east [list -through [instance_pins u_west output ring_out_*]] \
  ring_out [list -to [get_ports ring_out_*]] \
  coef_west_in [list -from [get_ports {coef_w_valid coef_w_first coef_w_data[*]}]] \
  coef_west_ready [list -to [get_ports coef_w_ready]] \
  coef_east_in [list -from [get_ports {coef_e_valid coef_e_first coef_e_data[*]}]] \
  coef_east_ready [list -to [get_ports coef_e_ready]] \
  scan_west_in [list -from [get_ports scan_in_w*]] \
  scan_west_out [list -to [get_ports scan_out_w*]] \
  scan_east_in [list -from [get_ports scan_in_e*]] \
  scan_east_out [list -to [get_ports scan_out_e*]]]

foreach {group options} $groups {
  set ends [find_timing_paths -path_delay $check {*}$options -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "flat_timing: FAIL $mode $corner: $group has no $check_name path"
    incr failures
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends {
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }]] 0]
  lassign $worst slack startpoint endpoint

  # A new search frees the path ends of the last one.
  set endpoints [llength [find_timing_paths -path_delay $check {*}$options -group_path_count 100000 -slack_max -0.001]]
  puts [format "flat_timing: %-20s %s slack %7.1f ps, %d endpoints below zero, %s to %s" \
    $group $check_name $slack $endpoints $startpoint $endpoint]
  report_checks -path_delay $check {*}$options -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_$group.rpt
  if {$slack < 0} {
    puts "flat_timing: FAIL $mode $corner: $group $check_name slack [format %.1f $slack] ps"
    incr failures
  }
}

report_parasitic_annotation

if {$failures} {
  exit 1
}
puts "flat_timing: PASS $mode $corner $check_name"
