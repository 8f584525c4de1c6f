source [file join [file dirname [info script]] load.tcl]

set west [$block findInst u_west]
set east [$block findInst u_east]
set master [$west getMaster]
set block_width [$master getWidth]
set block_height [$master getHeight]
set margin [expr {round($::env(PAIR_MARGIN) * $dbu)}]

# The margin keeps the instances on the row grid and on the tracks of every pin layer.
foreach {what step} {row 270 site 54 M4 48 M5 48 M6 64 M7 64} {
  if {$margin % $step} {
    error "floorplan: a margin of $::env(PAIR_MARGIN) um is off the $what grid"
  }
}

# first shape of a block pin in the block's frame: layer and box
proc pin_box {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "floorplan: [$mterm getName] has no shape"
}

# The abutment: every net from u_west to u_east joins a pin on the east edge of one to
# a pin on the west edge of the other, on the same layer and height.
set matched 0
foreach net [$block getNets] {
  set west_term ""
  set east_term ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $west} { set west_term [$iterm getMTerm] }
    if {[$iterm getInst] eq $east} { set east_term [$iterm getMTerm] }
  }
  if {$west_term eq "" || $east_term eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
  lassign [pin_box $west_term] west_layer - west_low west_x west_high
  lassign [pin_box $east_term] east_layer east_x east_low - east_high
  if {$west_layer ne $east_layer || $west_low != $east_low || $west_high != $east_high || $west_x != $block_width || $east_x != 0} {
    error "floorplan: [$west_term getName] and [$east_term getName] do not meet across the abutment"
  }
  incr matched
}
puts "floorplan: $matched nets meet across the abutment"

# die: the two instances side by side with the margin all round. The rows stop two
# rows short of the die edge, so the outer rails get their vias inside it.
set die_width [expr {2 * $block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
set inset 0.54
initialize_floorplan \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list $inset $inset [expr {$die_width / double($dbu) - $inset}] [expr {$die_height / double($dbu) - $inset}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

foreach {inst x} [list $west $margin $east [expr {$margin + $block_width}]] {
  $inst setOrient R0
  $inst setLocation $x $margin
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$margin / double($dbu)}]]
}
puts [format "floorplan: die %.3f x %.3f um" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

# Pair pins face the block pin that each port reaches through its buffer, on the same
# edge, layer and track. A port shared by both instances stands by u_west's pin.
proc block_pin {bterm} {
  set net [$bterm getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] in {SIGNAL CLOCK} && [$other getNet] ni [list $net NULL]} {
        foreach far [[$other getNet] getITerms] {
          if {[[[$far getInst] getMaster] isBlock]} {
            lappend found $far
          }
        }
      }
    }
  }
  if {![llength $found]} {
    error "floorplan: port [$bterm getName] reaches no instance"
  }
  foreach iterm $found {
    if {[[$iterm getInst] getName] eq "u_west"} {
      return $iterm
    }
  }
  return [lindex $found 0]
}

# The block's width is not a multiple of the M5 and M7 pitches, so u_east's north and
# south pins miss the pair's tracks. Each vertical pin layer gets a second pattern in
# u_east's phase, and every pair pin stands exactly over or beside its block pin.
proc grid_patterns {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set patterns {}
  for {set i 0} {$i < [$grid getNumGridPatterns[string toupper $axis]]} {incr i} {
    lappend patterns [$grid getGridPattern[string toupper $axis] $i]
  }
  return $patterns
}

proc on_track {layer axis value} {
  foreach pattern [grid_patterns $layer $axis] {
    lassign $pattern origin count step
    if {($value - $origin) % $step == 0} {
      return 1
    }
  }
  return 0
}

foreach layer {M5 M7} {
  lassign [lindex [grid_patterns $layer x] 0] x_origin - x_step
  lassign [lindex [grid_patterns $layer y] 0] y_origin - y_step
  set x_phase [expr {($margin + $block_width + $x_origin) % $x_step}]
  if {$x_phase != $x_origin % $x_step} {
    make_tracks $layer -x_offset [expr {$x_phase / double($dbu)}] -x_pitch [expr {$x_step / double($dbu)}] \
      -y_offset [expr {$y_origin / double($dbu)}] -y_pitch [expr {$y_step / double($dbu)}]
    puts [format "floorplan: %s tracks added at an offset of %.3f um for u_east" $layer [expr {$x_phase / double($dbu)}]]
  }
}

set pin_length 192
foreach bterm [$block getBTerms] {
  set iterm [block_pin $bterm]
  lassign [pin_box [$iterm getMTerm]] layer xmin ymin xmax ymax
  lassign [[$iterm getInst] getLocation] x0 y0
  set width [expr {min($xmax - $xmin, $ymax - $ymin)}]
  set x [expr {$x0 + ($xmin + $xmax) / 2}]
  set y [expr {$y0 + ($ymin + $ymax) / 2}]
  if {$xmin == 0} {
    set box [list 0 [expr {$y - $width / 2}] $pin_length [expr {$y + $width / 2}]]
    set axis y
  } elseif {$xmax == $block_width} {
    set box [list [expr {$die_width - $pin_length}] [expr {$y - $width / 2}] $die_width [expr {$y + $width / 2}]]
    set axis y
  } elseif {$ymax == $block_height} {
    set box [list [expr {$x - $width / 2}] [expr {$die_height - $pin_length}] [expr {$x + $width / 2}] $die_height]
    set axis x
  } else {
    set box [list [expr {$x - $width / 2}] 0 [expr {$x + $width / 2}] $pin_length]
    set axis x
  }
  if {![on_track $layer $axis [set $axis]]} {
    error "floorplan: [$bterm getName] is off the $layer tracks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
}

puts "floorplan: [llength [$block getBTerms]] pins placed"

write_stage_db
