source $::env(FLOW_SCRIPTS)/load.tcl

# Sign-off's view of the functional mode: ideal clocks before the tree, with the
# scan flops and clock gates in the netlist and scan_en held at 0.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report $::env(REPORTS)/3_5_place_report.txt
set metrics $::env(REPORTS)/place_metrics.txt
set out [open $metrics w]

proc figure {name value} {
  puts $::out "$name $value"
  puts "place_report: $name $value"
}

figure setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]]
figure setup_tns_slow_ps [format %.1f [total_negative_slack -max -corner slow]]
figure hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]
figure hold_tns_fast_ps [format %.1f [total_negative_slack -min -corner fast]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure cells $cells
figure taps $taps
figure cell_area_um2 [format %.1f $cell_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

source $::env(FLOW_SCRIPTS)/../../scripts/slvt_share.tcl
figure slvt_pct [format %.2f [lindex [slvt_share] 2]]

# boxes for the layout picture: die, macros, signal pins, cells by unit
set boxes [open $::env(REPORTS)/place_boxes.txt w]
proc box_line {kind unit box {grow 0}} {
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit \
    [ord::dbu_to_microns [expr {[$box xMin] - $grow}]] [ord::dbu_to_microns [expr {[$box yMin] - $grow}]] \
    [ord::dbu_to_microns [expr {[$box xMax] + $grow}]] [ord::dbu_to_microns [expr {[$box yMax] + $grow}]]]
}
puts $boxes [box_line die - [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $boxes [box_line macro - [$inst getBBox]]
    continue
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  if {[string match TAPCELL* [$master getName]]} {
    set unit taps
  }
  puts $boxes [box_line cell $unit [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    puts $boxes [box_line pin - [$bpin getBBox] 300]
  }
}
close $boxes

# worst paths: start, end, slack and logic depth
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
set table [open $::env(REPORTS)/place_worst_paths.txt w]
foreach path_end $paths {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  puts $table [format "%8.1f %3d %s -> %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $table

# worst setup slack and its logic depth for the endpoints of each unit
set worst {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set unit [expr {[string first / $endpoint] > 0 ? [lindex [split $endpoint /] 0] : "ports"}]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    dict set worst $unit [list $slack $depth [get_full_name [get_property $path_end startpoint]] $endpoint]
  }
}
set table [open $::env(REPORTS)/place_unit_slack.txt w]
foreach unit [lsort [dict keys $worst]] {
  puts $table [format "%-18s %8.1f %3d %s -> %s" $unit {*}[dict get $worst $unit]]
}
close $table

# full reports
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow >> $report
check_setup -verbose >> $report

# static drop on both rails with the default activity, fed at every M9 pin
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
  set voltages $::env(REPORTS)/place_ir_$net.csv
  analyze_power_grid -net $net -corner slow -voltage_file $voltages
  set file [open $voltages]
  gets $file
  set worst 0.0
  set total 0.0
  set count 0
  while {[gets $file line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - ($net eq "VDD" ? 0.63 : 0.0))}]
    set worst [expr {max($worst, $drop)}]
    set total [expr {$total + $drop}]
    incr count
  }
  close $file
  figure ir_worst_${net}_mv [format %.1f [expr {1000.0 * $worst}]]
  figure ir_average_${net}_mv [format %.2f [expr {1000.0 * $total / $count}]]
}

# congestion from a global route of the placed cells
file delete $::env(REPORTS)/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/place_congestion.rpt -verbose
set congested 0
if {[file exists $::env(REPORTS)/place_congestion.rpt]} {
  set congested [llength [split [string trim [exec cat $::env(REPORTS)/place_congestion.rpt]] "\n"]]
}
figure congested_gcells $congested

close $out
