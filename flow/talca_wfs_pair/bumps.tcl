# Prints the [power] sources of signoff/talca_wfs_pair.toml from the routed database.
# A large stdout buffer keeps each long line whole, which the logger otherwise breaks.
fconfigure stdout -buffersize 1000000
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# bump grid and pad
set pitch [expr {50 * $dbu}]
set pad [expr {16 * $dbu}]

# A pad feeds every M9 strap of its net that runs under it, over the pad's whole length.
# sign-off turns each source point into a square as wide as the strap, so the points
# are laid one strap width apart along each such strap.
foreach {name shift} {VDD 0.25 VSS 0.75} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set straps [lsort -unique $straps]

  set points {}
  set bumps 0
  for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
    for {set x [expr {round($shift * $pitch)}]} {$x < [$die xMax]} {incr x $pitch} {
      set pad_left [expr {$x - $pad / 2}]
      set pad_right [expr {$x + $pad / 2}]
      set pad_low [expr {$y - $pad / 2}]
      set pad_high [expr {$y + $pad / 2}]
      set fed 0
      foreach strap $straps {
        lassign $strap left low right high
        set centre [expr {($left + $right) / 2}]
        set width [expr {$right - $left}]
        if {$centre < $pad_left || $centre > $pad_right} continue
        set bottom [expr {max($pad_low, $low)}]
        set top [expr {min($pad_high, $high)}]
        for {set point [expr {$bottom + $width / 2}]} {$point + $width / 2 <= $top} {incr point $width} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] [expr {$point / double($dbu)}]]
          incr fed
        }
      }
      if {!$fed} {
        error [format "bumps: the %s pad at %.1f %.1f um covers no M9 strap of its net" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      incr bumps
    }
  }
  puts stderr "bumps: $name has $bumps bumps and [llength $points] source points"
  puts "sources.$name = \[[join $points {, }]\]"
}
