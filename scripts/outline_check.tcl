# Usage: CHECK_DB=x.odb openroad -exit -no_init scripts/outline_check.tcl
# SYNTH_DB and FLOORPLAN_DB default to 1_synth.odb and 2_1_floorplan.odb beside CHECK_DB.

set target_ratio 1.3
# the requirement's starting utilization
set target_utilization 54.0

set failures 0
proc fail {message} {
  puts "outline_check: FAIL $message"
  incr ::failures
}

proc open_database {path} {
  if {![file exists $path]} {
    puts "outline_check: FAIL no database $path"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "outline_check: FAIL no design in $path"
    exit 1
  }
  return [$chip getBlock]
}

proc area_um2 {block masters} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {$masters eq "macros" && ![$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc rect_um2 {block rect} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}

set check_path $::env(CHECK_DB)
set results [file dirname $check_path]
set synth_path [expr {[info exists ::env(SYNTH_DB)] ? $::env(SYNTH_DB) : "$results/1_synth.odb"}]
set floorplan_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_1_floorplan.odb"}]
set block [open_database $check_path]
set synth [open_database $synth_path]
set floorplan [open_database $floorplan_path]
set dbu [$block getDbUnitsPerMicron]

# site and row of the core
set row [lindex [$floorplan getRows] 0]
if {$row eq ""} {
  puts "outline_check: FAIL $floorplan_path has no rows"
  exit 1
}
set row_height [[$row getSite] getHeight]
set width_step [expr {round(1.728 * $dbu)}]

# Outline: the width is a whole number of the 1.728 um abutment step, taken nearest
# to the core area, so it can miss 1.3 times the height by up to one step.
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set ratio [expr {double($width) / $height}]
set miss [expr {abs(10 * $width - round(10 * $target_ratio) * $height) / 10.0}]
puts [format "outline_check: die %.3f x %.3f um, width %.5f times the height, %.3f um from %.1f times" \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $ratio [expr {$miss / $dbu}] $target_ratio]
if {$miss > $width_step} {
  fail [format "the width misses %.1f times the height by %.3f um, more than one step (%.3f um)" \
    $target_ratio [expr {$miss / $dbu}] [expr {$width_step / double($dbu)}]]
}
if {$width % $width_step || $height % $row_height} {
  fail "the die is not a whole number of abutment steps wide and rows high"
}
set floorplan_die [$floorplan getDieArea]
if {[$die xMin] != [$floorplan_die xMin] || [$die yMin] != [$floorplan_die yMin] || \
    [$die xMax] != [$floorplan_die xMax] || [$die yMax] != [$floorplan_die yMax]} {
  fail "the die of $check_path differs from the floorplan's"
}

# The outline that the floorplan stage derives from the synthesized area at the flow's
# starting utilization, against the die.
set derived_property [odb::dbStringProperty_find $floorplan derived_die]
if {$derived_property eq "NULL"} {
  fail "$floorplan_path holds no outline derived from the synthesized area"
} else {
  lassign [$derived_property getValue] derived_width derived_height
  set die_width [expr {[$floorplan_die dx] / double($dbu)}]
  set die_height [expr {[$floorplan_die dy] / double($dbu)}]
  puts [format "outline_check: the synthesized area derives %.3f x %.3f um, the die is %.3f x %.3f um" \
    $derived_width $derived_height $die_width $die_height]
  if {abs($derived_width - $die_width) > 0.0005 || abs($derived_height - $die_height) > 0.0005} {
    fail [format "the synthesized area derives %.3f x %.3f um, the die is %.3f x %.3f um" \
      $derived_width $derived_height $die_width $die_height]
  }
}

# Starting utilization: the synthesized cells and macros over the floorplan's core.
# Rounding the height to half a row and the width to half a step moves the core
# by at most the area below, which bounds the miss.
set core [$floorplan getCoreArea]
set core_area [rect_um2 $floorplan $core]
set synth_area [area_um2 $synth all]
set start [expr {100.0 * $synth_area / $core_area}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set half_row [expr {$row_height / 2.0 / $dbu}]
set half_step [expr {$width_step / 2.0 / $dbu}]
set slack_area [expr {$half_row * $core_width + $half_step * $core_height}]
set tolerance [expr {$target_utilization * $slack_area / $core_area}]
puts [format "outline_check: starting utilization %.2f%% (%.1f um2 in %.1f um2), %.1f%% within %.2f points" \
  $start $synth_area $core_area $target_utilization $tolerance]
if {abs($start - $target_utilization) > $tolerance} {
  fail [format "starting utilization %.2f%% is not %.1f%% within %.2f points" $start $target_utilization $tolerance]
}

# utilization of the checked design, fill and decoupling cells aside
set final_core [rect_um2 $block [$block getCoreArea]]
set cell_area [area_um2 $block all]
set macro_area [area_um2 $block macros]
puts [format "outline_check: utilization %.2f%% in %s (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * $cell_area / $final_core}] [file tail $check_path] \
  [expr {$cell_area - $macro_area}] $macro_area $final_core]

if {$failures} {
  puts "outline_check: $failures failures"
  exit 1
}
puts "outline_check: PASS"
