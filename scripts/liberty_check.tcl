# Usage: scripts/liberty_check.sh, which runs this file twice for one corner:
#   LIBERTY_SIDE=block in openroad on the routed database, then LIBERTY_SIDE=view in sta
#   on the view, which compares the two.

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
foreach variable {LIBERTY_VIEW LIBERTY_SDC} {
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
# the clock's own latency.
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
  read_sdc $::env(LIBERTY_SDC)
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

# The view is linked alone in a wrapper and timed under the same constraints, derates
# included, as the level above times it. Its clock-to-output arcs then get the same 5%
# as the block's own paths, and its setup and hold arcs none.
if {![file exists $work/block_$corner.txt]} {
  stop "no figures of the routed block in $work/block_$corner.txt"
}
read_liberty $::env(LIBERTY_VIEW)
read_verilog $work/wrapper.v
link_design talca_wfs_view
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]
set view_figures [measure [all_inputs -no_clocks] [all_outputs]]

set block_figures {}
set source [open $work/block_$corner.txt]
gets $source header
while {[gets $source line] >= 0} {
  dict set block_figures [lrange $line 0 3] [lindex $line 4]
}
close $source

# every figure of either side, the view's against the block's
set rows {}
set missing {}
foreach key [lsort -unique [concat [dict keys $block_figures] [dict keys $view_figures]]] {
  if {![dict exists $view_figures $key] || ![dict exists $block_figures $key]} {
    lappend missing [list $key [expr {[dict exists $view_figures $key] ? "routed block" : "view"}]]
    continue
  }
  set view [dict get $view_figures $key]
  set block [dict get $block_figures $key]
  lappend rows [list [expr {$view - $block}] $view $block {*}$key]
}

puts "liberty_check: $corner: [file tail $::env(LIBERTY_VIEW)] against [string range $header 2 end]"
set failures 0
proc ranked {rows} {
  lsort -real -decreasing -index 0 [lmap row $rows {linsert $row 0 [expr {abs([lindex $row 0])}]}]
}
foreach kind {setup hold output_max output_min} {
  set kind_rows [ranked [lsearch -all -inline -index 3 $rows $kind]]
  if {![llength $kind_rows]} {
    puts "liberty_check: FAIL $corner: no $kind figure"
    incr failures
    continue
  }
  set over [llength [lmap row $kind_rows {expr {[lindex $row 0] > $limit ? 1 : [continue]}}]]
  lassign [lindex $kind_rows 0] magnitude difference view block kind port clock edge
  puts [format "liberty_check: %-10s %4d figures, %4d over %s ps, worst %+6.1f ps at %s (%s, %s)" \
    $kind [llength $kind_rows] $over $limit $difference $port $clock $edge]
}

foreach item $missing {
  lassign $item key where
  puts "liberty_check: FAIL $corner: [join $key] has no figure in the $where"
}
incr failures [llength $missing]

set out [open $work/compare_$corner.txt w]
puts $out "# difference view block kind port clock edge, ps"
foreach row [ranked $rows] {
  puts $out [format "%+8.2f %9.2f %9.2f %s" {*}[lrange $row 1 3] [join [lrange $row 4 end]]]
}
close $out

set over [lmap row [ranked $rows] {expr {[lindex $row 0] > $limit ? $row : [break]}}]
if {[llength $over]} {
  puts "liberty_check: worst ports, view against routed block, ps"
  foreach row [lrange $over 0 19] {
    lassign $row magnitude difference view block kind port clock edge
    puts [format "liberty_check:   %-10s %-20s %-8s %-4s view %8.1f  block %8.1f  difference %+6.1f" \
      $kind $port $clock $edge $view $block $difference]
  }
  puts "liberty_check: FAIL $corner: [llength $over] figures differ by more than $limit ps"
  incr failures [llength $over]
}
if {$failures} {
  exit 1
}
puts "liberty_check: PASS $corner: [llength $rows] figures within $limit ps"
