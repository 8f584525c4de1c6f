# Prints the [power] sources of signoff/talca_wfs_pair.toml: a bump grid of 50 um for each
# rail, VSS a half pitch east of VDD, each bump moved onto the nearest M9 strap of its net.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {50 * $dbu}]

foreach {name shift} {VDD 0.25 VSS 0.75} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  set points {}
  for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
    for {set x [expr {round($shift * $pitch)}]} {$x < [$die xMax]} {incr x $pitch} {
      set best ""
      foreach box $straps {
        if {$y < [$box yMin] || $y > [$box yMax]} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      if {$best ne ""} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$best / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
