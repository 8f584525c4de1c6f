# The router's whole-die check on a routed database. ROUTE_CHECK_DB names the database
# and ROUTE_CHECK_REPORT the marker report. ROUTE_CHECK_BREAK plants a short for the
# check's own test: a copy of one signal wire on another net, checked in a window
# around it.
read_db $::env(ROUTE_CHECK_DB)
set block [ord::get_db_block]
set report $::env(ROUTE_CHECK_REPORT)
file delete $report
set box {}

if {[info exists ::env(ROUTE_CHECK_BREAK)]} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      lappend nets $net
      if {[llength $nets] == 2} break
    }
  }
  lassign $nets victim aggressor
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin [$victim getWire]
  while {[$itr getNextPath $path] && $box eq ""} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        $aggressor setSpecial
        set swire [odb::dbSWire_create $aggressor ROUTED]
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        set dbu [$block getDbUnitsPerMicron]
        set box [list [expr {[$shape xMin] - 2 * $dbu}] [expr {[$shape yMin] - 2 * $dbu}] \
                      [expr {[$shape xMax] + 2 * $dbu}] [expr {[$shape yMax] + 2 * $dbu}]]
        puts "route_check: planted a [[$shape getTechLayer] getName] wire of [$victim getName] on [$aggressor getName]"
        break
      }
    }
  }
  if {$box eq ""} {
    error "route_check: no wire to plant a short with"
  }
}

set_thread_count $::env(ROUTE_CHECK_THREADS)
if {$box eq ""} {
  drt::check_drc -output_file $report
} else {
  drt::check_drc -output_file $report -box $box
}
if {![file exists $report]} {
  error "route_check: the router's check wrote no report"
}

# markers by rule and layer
set stream [open $report]
set text [read $stream]
close $stream
set counts [dict create]
set total 0
foreach {match rule layer} [regexp -all -inline {violation type: ([^\n]+)\n[^\n]*\n[^\n]*on Layer (\S+)} $text] {
  dict incr counts "[string trim $rule] on $layer"
  incr total
}
if {$total != [regexp -all {violation type:} $text]} {
  error "route_check: $report holds markers that could not be read"
}
foreach key [lsort [dict keys $counts]] {
  puts [format "route_check: %5d %s" [dict get $counts $key] $key]
}
puts "route_check: $total markers on [file tail $::env(ROUTE_CHECK_DB)]"
