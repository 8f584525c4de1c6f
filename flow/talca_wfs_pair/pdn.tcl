source [file join [file dirname [info script]] load.tcl]
set tech [ord::get_db_tech]

# taps in the margin rows; rows under the instances are cut
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 \
  -halo_width_y 0

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 straps cross the instances in the gaps between the blocks' own M8 straps, which
# the abstract gives as obstructions. Wide metal needs 1.0 um from them and between the
# pair's own two straps, centered in each gap. pdngen drops a strap that stands exactly
# 1.0 um off an obstruction, so the straps are kept a little narrower than the gap allows.
set m8_width 1.44
set m8_spacing 1.0
set obstructions {}
foreach obs [[[$block findInst u_west] getMaster] getObstructions] {
  if {[[$obs getTechLayer] getName] eq "M8" && [$obs getDX] > [[[$block findInst u_west] getMaster] getWidth] / 2} {
    lappend obstructions [list [$obs yMin] [$obs yMax]]
  }
}
set obstructions [lsort -integer -index 0 $obstructions]
lassign [lindex $obstructions 0] - gap_low
lassign [lindex $obstructions 1] gap_high -
set m8_pitch [expr {($gap_high - [lindex $obstructions 0 0]) / double($dbu)}]
set clearance [expr {(($gap_high - $gap_low) / double($dbu) - 2 * $m8_width - $m8_spacing) / 2}]
if {$clearance <= 1.0} {
  error "pdn: the gaps between the blocks' M8 straps leave only $clearance um beside the pair's"
}
lassign [[$block findInst u_west] getLocation] - instance_y
set core_y [[$block getCoreArea] yMin]
set ground_center [expr {($instance_y + ($gap_low + $gap_high) / 2.0 - $core_y) / $dbu - ($m8_width + $m8_spacing) / 2}]
set m8_offset [expr {fmod($ground_center, $m8_pitch)}]
puts [format "pdn: M8 straps at a pitch of %.2f um, %.2f um clear of the blocks' straps" $m8_pitch $clearance]

# margin grid as in the block, from the rails up to M8, and a pair of M9 straps in the
# west and east margins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {$die_width - $::env(PAIR_MARGIN)}] \
  -offset [expr {$::env(PAIR_MARGIN) / 2 - 1.6}] -number_of_straps 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays break the cut spacing of V6 and V8 on this kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen

# M9 over the instances: one strap on each of their supply pins, from the lowest M8
# strap to the highest, with a via at every M8 strap of its net. The vias are those
# that pdngen made for the margin straps, which fit inside the wider straps here.
proc shapes {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found $box
      }
    }
  }
  return $found
}

# The blocks' pins come in pairs of VSS and VDD 1.6 um apart, with 6.0 um between pairs.
# Each strap covers its pin and grows 1.6 um into the wider gap beside it, because M9 is
# no less resistive than M8 and carries each bump's current along the instances.
set master [[$block findInst u_west] getMaster]
set pins {}
foreach name {VDD VSS} {
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend pins [list [$box xMin] [$box xMax] $name]
      }
    }
  }
}
set pins [lsort -integer -index 0 $pins]
set growth [expr {round(1.6 * $dbu)}]
set count [llength $pins]
set spans {}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $pins $index] left right name
  set west_gap [expr {$index == 0 ? 1e9 : $left - [lindex $pins $index-1 1]}]
  set east_gap [expr {$index == $count - 1 ? 1e9 : [lindex $pins $index+1 0] - $right}]
  if {$west_gap > $east_gap} {
    set left [expr {$left - $growth}]
  } else {
    set right [expr {$right + $growth}]
  }
  lappend spans [list $left $right $name]
}
for {set index 1} {$index < $count} {incr index} {
  if {[lindex $spans $index 0] - [lindex $spans $index-1 1] < $dbu} {
    error "pdn: M9 straps of [lindex $spans $index-1 2] and [lindex $spans $index 2] stand less than 1.0 um apart"
  }
}

set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set m8_straps [shapes $net M8]
  set low 1e12
  set high -1e12
  foreach box $m8_straps {
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set via ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "M9"} {
        set via [$box getBlockVia]
      }
    }
  }
  if {$via eq ""} {
    error "pdn: no M8 to M9 via on $name in the margins"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [lindex [$net getBTerms] 0]
  set straps 0
  foreach inst [list [$block findInst u_west] [$block findInst u_east]] {
    lassign [$inst getLocation] x0 y0
    foreach span $spans {
      lassign $span left right owner
      if {$owner ne $name} continue
      set left [expr {$x0 + $left}]
      set right [expr {$x0 + $right}]
      odb::dbSBox_create $swire $m9 $left $low $right $high STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 $left $low $right $high
      $bpin setPlacementStatus FIRM
      foreach box $m8_straps {
        if {[$box xMin] <= $left && [$box xMax] >= $right} {
          odb::dbSBox_create $swire $via [expr {($left + $right) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
        }
      }
      incr straps
    }
  }
  puts "pdn: $straps M9 straps of $name over the instances"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage_db
