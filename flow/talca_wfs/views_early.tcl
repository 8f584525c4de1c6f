# The early (min) view of one corner, sourced by views.tcl once the block is timed as for
# the late view. write_timing_model gives each output one clock-to-output table, built
# from the late path, so the late view's early clock-to-output is later than the block's
# by up to about 30 ps: the block's early paths take the low end of each cell's pin
# capacitance range, and write_timing_model leaves that out. The early view is the late
# view with each clock-to-output table (delay and transition, rise and fall) replaced by
# the block's own early figures at the table's loads: the early arrival at the port, its
# clock at the pin with a 20 ps transition and no source latency, and the early slew
# there. Every other group, setup and hold among them, is the late view's: the hold
# arcs already take the block's early data paths, and a min library's setup arcs are
# not read.

set late_file $::env(VIEWS_DIR)/talca_wfs_$corner.lib
set early_file $::env(VIEWS_DIR)/talca_wfs_${corner}_early.lib
if {![file exists $late_file]} {
  error "views: no late view $late_file to derive the early view from"
}
set source [open $late_file]
set lines [split [read $source] \n]
close $source

# each output's clocks and the loads of its clock-to-output tables
set arcs {}
set loads {}
set pin ""
set type ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
    set related $name
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> name]} {
    set type $name
    if {$type eq "rising_edge"} {
      dict lappend arcs $related $pin
    } elseif {[string match *edge $type]} {
      error "views: $pin has a $type arc, which the early view does not rewrite"
    }
  } elseif {$type eq "rising_edge" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
    foreach load [split $index ,] {
      dict set loads [string trim $load] 1
    }
  }
}
if {![dict size $arcs] || ![dict size $loads]} {
  error "views: no clock-to-output tables in $late_file"
}

# Each clock's paths alone, the ports timed against their clock at the pin: the early
# slack is then the early arrival, as in scripts/liberty_check.tcl.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      set_false_path -from $from -to $to
    }
  }
}
set figures {}
set late_worst 0.0
foreach load [lsort -real [dict keys $loads]] {
  set_load $load [all_outputs]
  read_view_parasitics
  dict for {clock pins} $arcs {
    set period [get_property [get_clocks $clock] period]
    set ports [get_ports $pins]
    set_output_delay 0 -clock [get_clocks $clock] $ports
    foreach port $ports {
      set name [get_name $port]
      set port_pin [sta::get_port_pin $port]
      foreach edge {rise fall} {
        set early [get_property $port slack_min_$edge]
        set late [get_property $port slack_max_$edge]
        if {abs($early) >= 1e6 || abs($late) >= 1e6} {
          error "views: $name has no $edge path from $clock"
        }
        dict set figures [list $name $clock cell_$edge $load] $early
        dict set figures [list $name $clock ${edge}_transition $load] [get_property $port_pin slew_min_$edge]
        dict set figures [list $name $clock late_$edge $load] [expr {$period - $late}]
      }
    }
  }
}

# the late view's tables rewritten
set out {}
set pin ""
set type ""
set table ""
set rewritten 0
set above_late {}
foreach line $lines {
  if {[regexp {^(\s*library\s*\()talca_wfs_[a-z]+(\).*)$} $line -> head tail]} {
    set line "${head}talca_wfs_${corner}_early$tail"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
    set related $name
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> name]} {
    set type $name
  } elseif {$type eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> name]} {
    set table $name
    set index {}
  } elseif {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> list]} {
    set index [lmap load [split $list ,] {string trim $load}]
  } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head old tail]} {
    if {![llength $index]} {
      error "views: $pin $table has no load index"
    }
    set olds [lmap value [split $old ,] {string trim $value}]
    set news {}
    foreach load $index old_value $olds {
      set value [dict get $figures [list $pin $related $table $load]]
      lappend news [format %.5f $value]
      if {[string match cell_* $table]} {
        # the late view's table against the block's late path, for the log
        set edge [string range $table 5 end]
        set late [dict get $figures [list $pin $related late_$edge $load]]
        if {abs($old_value - $late) > abs($late_worst)} {
          set late_worst [expr {$old_value - $late}]
        }
        if {$value > $old_value} {
          dict set above_late "$pin $edge $load" [expr {$value - $old_value}]
        }
      }
    }
    set line "$head[join $news ,]$tail"
    set table ""
    incr rewritten
  }
  lappend out $line
}
set expected [expr {4 * [llength [concat {*}[dict values $arcs]]]}]
if {$rewritten != $expected} {
  error "views: $rewritten clock-to-output tables rewritten, $expected expected"
}
set target [open $early_file.tmp w]
puts -nonewline $target [join $out \n]
close $target
file rename -force $early_file.tmp $early_file

puts [format "views: %s early view, %d clock-to-output tables of %d outputs from the block's early paths at %d loads, %s fF" \
  $corner $rewritten [expr {$rewritten / 4}] [dict size $loads] [join [lsort -real [dict keys $loads]] {, }]]
puts [format "views: %s late view's clock-to-output against the block's late path at the same loads: worst %+.1f ps" $corner $late_worst]
if {[dict size $above_late]} {
  set worst [tcl::mathfunc::max {*}[dict values $above_late]]
  puts [format "views: %s %d early figures later than the late view's, by up to %.1f ps" $corner [dict size $above_late] $worst]
}
