# synchronizer instances, from the module names of the hierarchical netlist
proc synchronizer_paths {netlist} {
  set children {}
  set module ""
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {[regexp {^\s*\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $file
  set found {}
  set pending [list [list $::env(DESIGN_NAME) ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item module path
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type name
      set child_path [expr {$path eq "" ? $name : "$path/$name"}]
      if {[regexp {^talca_(sync|reset_sync)\M} $type]} {
        lappend found $child_path
      } else {
        lappend pending [list $type $child_path]
      }
    }
  }
  return $found
}

# does the output of one flop reach the data input of another, through at most a few gates
proc feeds {from to} {
  set target [[$to findITerm D] getNet]
  set nets [list [[$from findITerm QN] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {$net eq $target} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# first stage -> second stage of every synchronizer, as scan flops of the database
proc synchronizer_stages {netlist} {
  set block [ord::get_db_block]
  set follows {}
  foreach path [synchronizer_paths $netlist] {
    set stages {}
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && [string first "$path/" [$inst getName]] == 0} {
        lappend stages $inst
      }
    }
    if {[llength $stages] != 2} continue
    lassign $stages first second
    if {[feeds $second $first]} {
      lassign $stages second first
    }
    dict set follows $first $second
  }
  return $follows
}
