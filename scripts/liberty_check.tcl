# Usage: scripts/liberty_check.sh, which runs this file twice for one corner:
#   LIBERTY_SIDE=block in openroad on the routed database, then LIBERTY_SIDE=view in sta
#   on the corner's pair of views, the late one read with -max and the early one with
#   -min as a chip reads them, which compares them.

set corner $::env(LIBERTY_CORNER)
set side $::env(LIBERTY_SIDE)
set work $::env(LIBERTY_WORK)
set limit $::env(LIBERTY_LIMIT_PS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]

proc stop {message} {
  puts "liberty_check: FAIL $::corner: $message"
  exit 1
}
foreach variable {LIBERTY_VIEW_LATE LIBERTY_VIEW_EARLY LIBERTY_SDC} {
  if {![file exists $::env($variable)]} {
    stop "no file $::env($variable)"
  }
}

# The memories have a typical view only, which every corner reads. Their Liberty is
# in ns and pF, and the constraints are in ps and fF whatever is read first.
suppress_msg 1212
suppress_msg 1140
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$name.lib
}
set_cmd_units -time ps -capacitance fF

# Setup and hold of every input and clock-to-output of every output, against each
# clock in turn, with the other clocks' paths cut: {kind port clock edge} -> ps.
# Setup and hold come from the slack against a zero external delay, and so hold
# the clock's own latency. A port held constant gets a meaningless zero slack, and
# is left out.
proc measure {inputs outputs} {
  set clocks [all_clocks]
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        set_false_path -from $from -to $to
      }
    }
  }
  set figures {}
  foreach clock $clocks {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {abs($setup) < 1e6} {
          dict set figures [list setup [get_name $port] $name $edge] [expr {$period - $setup}]
        }
        if {abs($hold) < 1e6} {
          dict set figures [list hold [get_name $port] $name $edge] [expr {-$hold}]
        }
      }
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        if {abs($late) < 1e6} {
          dict set figures [list output_max [get_name $port] $name $edge] [expr {$period - $late}]
        }
        if {abs($early) < 1e6} {
          dict set figures [list output_min [get_name $port] $name $edge] $early
        }
      }
    }
  }
  return $figures
}

# the routed block, timed as flow/talca_wfs/views.tcl times it for the views
if {$side eq "block"} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
        if {[string match *250407* $lib]} continue
        read_liberty $lib
      }
    }
  }
  if {![file exists $::env(LIBERTY_DB)]} {
    stop "no database $::env(LIBERTY_DB)"
  }
  read_db $::env(LIBERTY_DB)
  # Parasitics before the constraints, as in flow/talca_wfs/views.tcl: an estimate made
  # while the clocks are ideal leaves the clock nets out.
  if {$::env(LIBERTY_SPEF) ne ""} {
    if {![file exists $::env(LIBERTY_SPEF)]} {
      stop "no parasitics $::env(LIBERTY_SPEF)"
    }
    read_spef $::env(LIBERTY_SPEF)
    set parasitics [file tail $::env(LIBERTY_SPEF)]
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  read_sdc $::env(LIBERTY_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # the wrapper that the view side links, one port for each port of the block
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $direction $bit]
    } else {
      dict set buses $name [list [list $direction ""]]
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set indices [lsearch -all -inline -not [lmap item $bits {lindex $item 1}] ""]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [lindex $bits 0 0] $range$base"
    lappend connections "    .$base\($base\)"
  }
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module talca_wfs_view ("
  puts $wrapper "[join $declarations ,\n]\n);"
  puts $wrapper "  talca_wfs u_view (\n[join $connections ,\n]\n  );\nendmodule"
  close $wrapper

  set figures [measure [all_inputs -no_clocks] [all_outputs]]
  set out [open $work/block_$corner.txt w]
  puts $out "# [file tail $::env(LIBERTY_DB)], $parasitics"
  dict for {key value} $figures {
    puts $out "$key [format %.2f $value]"
  }
  close $out
  puts "liberty_check: $corner: [dict size $figures] figures of the routed block, $parasitics"
  exit 0
}

# The pair of views is linked alone in a wrapper and timed under the same constraints as
# the block. The late view, read with -max, gives setup and the late clock-to-output, and
# the early view, read with -min, hold and the early clock-to-output. The cell is linked
# to the late view, and each min-path arc is taken from the early view's twin of it;
# where the early view lacks that twin, the timer warns and reads the late one, which
# the check takes as a fault of the early view.
if {![file exists $work/block_$corner.txt]} {
  stop "no figures of the routed block in $work/block_$corner.txt"
}
set late_view [file tail $::env(LIBERTY_VIEW_LATE)]
set early_view [file tail $::env(LIBERTY_VIEW_EARLY)]
set failures 0
proc fail {message} {
  puts "liberty_check: FAIL $::corner: $message"
  incr ::failures
}
foreach {how file} [list -max $::env(LIBERTY_VIEW_LATE) -min $::env(LIBERTY_VIEW_EARLY)] {
  sta::redirect_string_begin
  read_liberty $how $file
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  foreach warning [regexp -all -inline -line {^Warning.*$} $warnings] {
    fail "[file tail $file]: $warning"
  }
}
read_verilog $work/wrapper.v
link_design talca_wfs_view
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set view_figures [measure $inputs $outputs]

set block_figures {}
set source [open $work/block_$corner.txt]
gets $source header
while {[gets $source line] >= 0} {
  dict set block_figures [lrange $line 0 3] [lindex $line 4]
}
close $source
puts "liberty_check: $corner: $late_view (setup, c2o_late) and $early_view (hold, c2o_early) against [string range $header 2 end]"

# every figure of either side, the view's against the block's
set rows {}
foreach key [lsort -unique [concat [dict keys $block_figures] [dict keys $view_figures]]] {
  if {![dict exists $view_figures $key]} {
    fail "[join $key] has no figure in the view"
    continue
  }
  if {![dict exists $block_figures $key]} {
    fail "[join $key] has no figure in the routed block"
    continue
  }
  set view [dict get $view_figures $key]
  set block [dict get $block_figures $key]
  lappend rows [list [expr {$view - $block}] $view $block {*}$key]
}

# Every input needs setup and hold, and every output both clock-to-output figures,
# on both sides. A port that the views' constraints hold constant has no arc at all.
set kinds_of_port {}
foreach row $rows {
  dict set kinds_of_port [lindex $row 4] [lindex $row 3] 1
}
set constants {}
foreach {ports kinds} [list $inputs {setup hold} $outputs {output_max output_min}] {
  foreach port $ports {
    set name [get_name $port]
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend constants "$name=$value"
      continue
    }
    foreach kind $kinds {
      if {![dict exists $kinds_of_port $name $kind]} {
        fail "$name lacks a $kind figure on one side or both"
      }
    }
  }
}
if {[llength $constants]} {
  puts "liberty_check: held constant, no arcs: [join $constants {, }]"
}

# worst difference of each port group and kind, * where over the limit
set labels {setup setup hold hold output_min c2o_early output_max c2o_late}
set worst {}
set members {}
foreach row $rows {
  lassign $row difference view block kind port clock edge
  set group [regsub {\[\d+\]$} $port {}]
  dict set members $group $port 1
  if {![dict exists $worst $group $kind] || abs($difference) > abs([dict get $worst $group $kind])} {
    dict set worst $group $kind $difference
  }
}
puts [format "liberty_check: %-16s %5s %9s %9s %9s %9s   worst view - block, ps" group ports {*}[dict values $labels]]
foreach group [lsort [dict keys $worst]] {
  set cells {}
  foreach kind [dict keys $labels] {
    if {[dict exists $worst $group $kind]} {
      set value [dict get $worst $group $kind]
      lappend cells [format "%+8.1f%s" $value [expr {abs($value) > $limit ? "*" : " "}]]
    } else {
      lappend cells [format "%8s " -]
    }
  }
  puts [format "liberty_check: %-16s %5d %s" $group [dict size [dict get $members $group]] [join $cells " "]]
}

set out [open $work/compare_$corner.txt w]
puts $out "# difference view block kind port clock edge, ps"
foreach row [lsort -real -decreasing -index 0 [lmap row $rows {linsert $row 0 [expr {abs([lindex $row 0])}]}]] {
  puts $out [format "%+8.2f %9.2f %9.2f %s" {*}[lrange $row 1 3] [join [lrange $row 4 end]]]
}
close $out

# every port over the limit, at its worst clock and edge for each kind
set over {}
foreach row $rows {
  lassign $row difference view block kind port clock edge
  if {abs($difference) <= $limit} continue
  set key [list $kind $port]
  if {![dict exists $over $key] || abs($difference) > abs([lindex [dict get $over $key] 0])} {
    dict set over $key $row
  }
}
# Setup and the late clock-to-output are the late view's, hold and the early one the
# early view's.
set files [list setup $late_view output_max $late_view hold $early_view output_min $early_view]
if {[dict size $over]} {
  puts "liberty_check: [dict size $over] port figures over $limit ps, view against routed block, ps"
  foreach key [lsort -command {apply {{a b} {
      expr {abs([lindex [dict get $::over $b] 0]) > abs([lindex [dict get $::over $a] 0]) ? 1 : -1}}}} [dict keys $over]] {
    lassign [dict get $over $key] difference view block kind port clock edge
    puts [format "liberty_check:   %-9s %-20s %-8s %-4s view %8.1f  block %8.1f  difference %+6.1f  %s" \
      [dict get $labels $kind] $port $clock $edge $view $block $difference [dict get $files $kind]]
  }
  fail "[dict size $over] port figures differ by more than $limit ps"
}
if {$failures} {
  exit 1
}
puts "liberty_check: PASS $corner: [llength $rows] figures of [dict size $kinds_of_port] ports within $limit ps"
