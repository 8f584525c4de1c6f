# Usage: CHECK_DB=x.odb openroad -exit -no_init scripts/pin_match.tcl

if {![file exists $::env(CHECK_DB)]} {
  puts "pin_match: FAIL no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "pin_match: FAIL no design in $::env(CHECK_DB)"
  exit 1
}
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "pin_match: FAIL $message"
  incr ::failures
}

# every shape of a port as {layer xMin yMin xMax yMax}
proc shapes {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $found]
}

proc on_track {layer_name y} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  return [expr {[lsearch -exact -integer [$grid getGridY] $y] >= 0}]
}

# west inputs and east outputs by their shared suffix
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(pix|res|ring)_(in|out)_(.*)$} [$bterm getName] -> group side rest]} {
    dict set [expr {$side eq "in" ? "west" : "east"}] ${group}_$rest $bterm
  }
}
foreach key [dict keys $east] {
  if {![dict exists $west $key]} {
    fail "[[dict get $east $key] getName] has no west twin"
  }
}

set pairs {}
dict for {key west_term} $west {
  set name [$west_term getName]
  if {![dict exists $east $key]} {
    fail "$name has no east twin"
    continue
  }
  set east_term [dict get $east $key]
  set west_shapes [shapes $west_term]
  set east_shapes [shapes $east_term]
  if {[llength $west_shapes] != 1 || [llength $east_shapes] != 1} {
    fail "$name has [llength $west_shapes] shapes and its twin [llength $east_shapes], not one each"
    continue
  }
  lassign [lindex $west_shapes 0] west_layer west_x0 west_y0 west_x1 west_y1
  lassign [lindex $east_shapes 0] east_layer east_x0 east_y0 east_x1 east_y1
  set problems {}
  if {$west_x0 != [$die xMin]} {
    lappend problems "west pin off the west edge"
  }
  if {$east_x1 != [$die xMax]} {
    lappend problems "east pin off the east edge"
  }
  if {$west_layer ne $east_layer} {
    lappend problems "layers $west_layer and $east_layer"
  }
  if {$west_y0 != $east_y0 || $west_y1 != $east_y1} {
    lappend problems "y $west_y0 to $west_y1 against $east_y0 to $east_y1"
  }
  if {$west_x1 - $west_x0 != $east_x1 - $east_x0} {
    lappend problems "depths [expr {$west_x1 - $west_x0}] and [expr {$east_x1 - $east_x0}]"
  }
  set center [expr {($west_y0 + $west_y1) / 2}]
  if {[[[[ord::get_db] getTech] findLayer $west_layer] getDirection] ne "HORIZONTAL"} {
    lappend problems "$west_layer is not a horizontal layer"
  } elseif {![on_track $west_layer $center]} {
    lappend problems "centre $center off the $west_layer tracks"
  }
  if {[llength $problems]} {
    fail "$name and [$east_term getName]: [join $problems {, }]"
  }
  dict incr pairs [lindex [split $key _] 0]
}

# nothing else on the two edges
foreach bterm [$block getBTerms] {
  if {[regexp {^(pix|res|ring)_(in|out)_} [$bterm getName]]} continue
  foreach shape [shapes $bterm] {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == [$die xMin] || $x1 == [$die xMax]} {
      fail "[$bterm getName] lies on the west or east edge"
    }
  }
}

set total 0
foreach group {pix res ring} {
  set count [expr {[dict exists $pairs $group] ? [dict get $pairs $group] : 0}]
  if {$count == 0} {
    fail "no matched $group pins"
  }
  incr total $count
  puts "pin_match: $count matched ${group} pins"
}
puts "pin_match: $total of [dict size $west] west inputs matched"

if {$failures} {
  puts "pin_match: $failures failures"
  exit 1
}
puts "pin_match: PASS"
