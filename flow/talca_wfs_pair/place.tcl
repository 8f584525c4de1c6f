source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PAIR_SDC)

set die [$block getDieArea]
set margin [expr {round($::env(PAIR_MARGIN) * $dbu)}]

# Each port buffer starts halfway across the margin from its pin, then the legalizer
# spreads the ones that share a spot along their rows.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} continue
  set pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    }
  }
  if {$pin eq ""} {
    error "place: [$inst getName] serves no port"
  }
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] == [$die xMin]} {
    set x [expr {$margin / 2}]
  } elseif {[$pin xMax] == [$die xMax]} {
    set x [expr {[$die xMax] - $margin / 2}]
  } elseif {[$pin yMax] == [$die yMax]} {
    set y [expr {[$die yMax] - $margin / 2}]
  } else {
    set y [expr {$margin / 2}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}
puts "place: $placed port buffers"

detailed_placement
check_placement -verbose

# slew and capacitance of the long shared nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage_db
