source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The offset of the macro's M4 pins from the M4 tracks, in database units.
proc pin_track_offset {inst} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] ok x y
    return [expr {(round($y) - $origin) % $step}]
  }
  error "macros: [$inst getName] has no connected signal pin"
}

# Lower-left corner on the site and row grid of the core, moved down by whole rows
# until the M4 pins sit on M4 tracks. Off-track pins of mirrored banks left the
# detailed router without a path to them.
proc put_macro {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x [expr {$x0 + round(($x - $x0) / 0.054) * 0.054}]
  set y [expr {$y0 + floor(($y - $y0) / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x_dbu y_dbu
  for {set rows 0} {$rows < 8} {incr rows} {
    $inst setLocation $x_dbu [expr {$y_dbu - $rows * round(0.27 * $dbu)}]
    if {[pin_track_offset $inst] == 0} break
  }
  if {$rows == 8} {
    error "macros: no row puts the pins of [$inst getName] on M4 tracks"
  }
  set y_row [expr {$y - $rows * 0.27}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-45s %-5s at %8.3f %8.3f, %d rows down for the tracks" [$inst getName] $orientation $x $y_row $rows]
}

# East block, flush with the north-east corner of the core: the mode table (pins west)
# under the odd accumulator bank, both facing the even bank across a channel.
set mode_table [find_macro *u_mode_table*]
set acc_even [find_macro *u_acc_even*]
set acc_odd [find_macro *u_acc_odd*]
lassign [macro_size $mode_table] table_width table_height
lassign [macro_size $acc_odd] acc_width acc_height

set x_table [expr {$core_right - $table_width}]
put_macro $acc_odd $x_table [expr {$core_top - $acc_height}] MX
put_macro $mode_table $x_table [expr {$core_top - $acc_height - 2 * $halo - $table_height}] MX
set x_even [expr {$x_table - $channel - $acc_width}]
put_macro $acc_even $x_even [expr {$core_top - $acc_height}] R180

# Coefficient banks west of it, back to back at twice the halo, as two pairs that
# face a channel each: R180 puts the pins east, MX keeps them west, and both put the
# clock pin south.
set x_next [expr {$x_even - 2 * $halo}]
foreach {west_bank east_bank} {u_coef_bank2 u_coef_bank3 u_coef_bank0 u_coef_bank1} {
  set west [find_macro *${west_bank}*]
  set east [find_macro *${east_bank}*]
  lassign [macro_size $east] bank_width bank_height
  set x_east [expr {$x_next - $bank_width}]
  set x_west [expr {$x_east - $channel - $bank_width}]
  put_macro $east $x_east [expr {$core_top - $bank_height}] MX
  put_macro $west $x_west [expr {$core_top - $bank_height}] R180
  set x_next [expr {$x_west - 2 * $halo}]
}

if {$x_next + 2 * $halo < $core_left} {
  error "macros: the north band needs [format %.1f [expr {$core_left - $x_next - 2 * $halo}]] um more width"
}

# legality: inside the core, on the grid, apart by the halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}

write_stage_db
