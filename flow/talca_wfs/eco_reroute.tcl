source $::env(FLOW_SCRIPTS)/routed_load.tcl
source $::env(FLOW_SCRIPTS)/route_hold.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router does not report every corner spacing between a net that it routes and the
# shapes of a held net (run 13: one on M2 at a changed net's pin, which sign-off's
# routing check found). An obstruction over the marker left the router at 3
# violations, since it keeps its access point to the pin, and other seeds gave the same
# route. So the whole-die check of the repaired block is read, and at each marker
# between a net that the stage routed and another net, the stage's net is routed again
# with the signal nets of the cells within 1 um left free, so that the router sees them
# and can move them too. Clock nets stay held. The freed nets are listed in
# ECO_NEIGHBOURS, which the wire comparison reads.
# The class round (ECO_CLASS_MARKERS set) comes after the marker rounds. It reads the
# markers of the whole-die check whose class (rule, and one net or two) the kit's
# stock block does not show, listed by scripts/route_classes.py select, and routes each
# marker's signal nets again with the signal nets of the cells within 1 um left free.
# Clock nets stay held. Its nets and freed neighbours go to ECO_CLASS_NEIGHBOURS; the
# stage takes its database only where the check after it reads fewer such markers and
# no more markers between nets (route_classes.py choose). A route that leaves
# violations writes no database, and the stage keeps the one before the round.
if {[info exists ::env(ECO_CLASS_MARKERS)]} {
  set stream [open $::env(ECO_CLASS_MARKERS)]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set nets {}
  set boxes {}
  foreach line $lines {
    # fields split at white space, not read as a Tcl list, which would drop the
    # backslashes of escaped names such as sweep_data\[4\]
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5} {
      if {[llength $fields] > 0} {
        error "eco_reroute: a marker of $::env(ECO_CLASS_MARKERS) could not be read: $line"
      }
      continue
    }
    set names [lrange $fields 5 end]
    lappend boxes [lrange $fields 0 4]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_reroute: net $name is not in the design"
      }
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        puts "eco_reroute: class round holds [$net getSigType] net $name"
        continue
      }
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  puts "eco_reroute: class round, [llength $boxes] markers outside the stock block's classes, [llength $nets] nets to route again"
  set stream [open $::env(ECO_CLASS_NEIGHBOURS) w]
  if {[llength $nets] == 0} {
    close $stream
    write_stage_db
    exit 0
  }
  set window 1.0
  set free {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {$x < ($x1 - $window) * $dbu || $x > ($x2 + $window) * $dbu || $y < ($y1 - $window) * $dbu || $y > ($y2 + $window) * $dbu} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[lsearch -exact $nets $name] < 0 && [lsearch -exact $free $name] < 0} {
          lappend free $name
        }
      }
    }
  }
  foreach name [concat $nets $free] {
    puts $stream $name
  }
  close $stream
  puts "eco_reroute: class round, [llength $free] neighbouring signal nets left free"
  foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  set held [hold_nets $free]
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc $::env(REPORTS)/5_4_eco_class_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed 1 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  release_nets $held
  if {$violations != 0 || ![design_is_routed]} {
    puts "eco_reroute: class round left $violations violations or unrouted nets, no database written"
    exit 0
  }
  write_stage_db
  exit 0
}

set routed {}
foreach file [list $::env(ECO_NETS) $::env(ECO_NEIGHBOURS)] {
  if {[file exists $file]} {
    set stream [open $file]
    lappend routed {*}[split [string trim [read $stream]] "\n"]
    close $stream
  }
}
set stream [open $::env(MARKERS)]
set text [read $stream]
close $stream

set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)}
set markers [regexp -all {violation type:} $text]
set matches [regexp -all -inline $pattern $text]
if {[llength $matches] != 8 * $markers} {
  error "eco_reroute: $::env(MARKERS) holds markers that could not be read"
}
set nets {}
set boxes {}
foreach {match rule sources x1 y1 x2 y2 layer} $matches {
  set names [lsort -unique [lmap source [split [string trim $sources] " "] {regsub {^net:} $source ""}]]
  if {[llength $names] < 2} continue
  set mine [lmap name $names {expr {[lsearch -exact $routed $name] >= 0 ? $name : [continue]}}]
  if {[llength $mine] == 0} continue
  puts "eco_reroute: [string trim $rule] on $layer between [join $names { and }] at $x1 $y1"
  foreach name $mine {
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  lappend boxes [list $layer $x1 $y1 $x2 $y2]
}
puts "eco_reroute: $markers markers, [llength $boxes] of them against nets that the stage routed, [llength $nets] nets to route again"
if {[info exists ::env(ECO_VERIFY)]} {
  if {[llength $boxes] > 0} {
    error "eco_reroute: [llength $boxes] markers against nets that the stage routed are left"
  }
  exit 0
}

if {[llength $nets] > 0} {
  set window 1.0
  set free {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {$x < ($x1 - $window) * $dbu || $x > ($x2 + $window) * $dbu || $y < ($y1 - $window) * $dbu || $y > ($y2 + $window) * $dbu} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[lsearch -exact $nets $name] < 0 && [lsearch -exact $free $name] < 0} {
          lappend free $name
        }
      }
    }
  }
  set stream [open $::env(ECO_NEIGHBOURS) a]
  foreach name $free {
    puts $stream $name
  }
  close $stream
  puts "eco_reroute: [llength $free] neighbouring signal nets left free: [join $free { }]"

  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_reroute: net $name is not in the design"
    }
    odb::dbWire_destroy [$net getWire]
  }

  set held [hold_nets $free]
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc $::env(REPORTS)/5_4_eco_reroute_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed 1 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  release_nets $held
  if {$violations != 0 || ![design_is_routed]} {
    error "eco_reroute: the route left $violations violations or unrouted nets"
  }
}
write_stage_db
