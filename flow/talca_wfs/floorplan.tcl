source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline of the RTL freeze is stated. The derivation from the synthesized area is
# kept beside it as a block property, which the outline check compares with the die.
set ratio $::env(OUTLINE_RATIO)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]

# height on whole rows, width on 1.728 um, the common multiple of the site and the M1 to M7 pitches
set row_height 0.27
set abutment_step 1.728
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {$core_area / ($height - 2.0 * $margin) + 2.0 * $margin}]
set width [expr {round($width / $abutment_step) * $abutment_step}]
set derived [format "%.3f %.3f" $width $height]
lassign $::env(DIE_OUTLINE) die_width die_height
puts [format "floorplan: cells %.1f um2, macros %.1f um2, derived die %s um, stated die %.3f x %.3f um" \
  $cell_area $macro_area [join $derived " x "] $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
odb::dbStringProperty_create $block derived_die $derived

set core [$block getCoreArea]
set real_core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: utilization %.1f%% of %.1f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $real_core}] $real_core]

# tie cells, one per load
set tie_lo [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_hi [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [lindex $tie_lo 0]
repair_tie_fanout -separation 0 [lindex $tie_hi 0]

write_stage_db
