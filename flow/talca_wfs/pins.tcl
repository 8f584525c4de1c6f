source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set halo $::env(MACRO_HALO)

# track grids of the pin layers: offset and pitch
array set track {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
array set wire_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_length 0.192

proc on_track {layer value} {
  lassign $::track($layer) offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

proc put_pin {name layer x y horizontal} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
  if {$horizontal} {
    set size [list $::pin_length $::wire_width($layer)]
  } else {
    set size [list $::wire_width($layer) $::pin_length]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "pins: no macro $pattern"
}

# West and east: each input and its east twin on the same layer and track,
# from the south-west ring node up through the pixel stream to the result chain.
set west [concat ring_in_valid [bus_bits ring_in_data 40] \
  pix_in_valid pix_in_last [bus_bits pix_in_data 48] \
  res_in_valid [bus_bits res_in_mode 11] [bus_bits res_in_value 24]]
set east [concat ring_out_valid [bus_bits ring_out_data 40] \
  pix_out_valid pix_out_last [bus_bits pix_out_data 48] \
  res_out_valid [bus_bits res_out_mode 11] [bus_bits res_out_value 24]]

# the span ends below the lowest macro on either edge
set span_top [expr {$die_height - 1.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) < $core_left + 20.0 || [$box xMax] / double($dbu) > $die_width - $core_left - 20.0} {
    set span_top [expr {min($span_top, [$box yMin] / double($dbu) - $halo - 1.0)}]
  }
}
set span_bottom [expr {$core_bottom + 2.0}]
set slots [llength $west]
set pitch [expr {floor(($span_top - $span_bottom) / $slots / 0.192) * 0.192}]
set pitch [expr {min(0.768, $pitch)}]
if {$pitch < 0.192} {
  error "pins: west and east edges hold [format %.1f [expr {$span_top - $span_bottom}]] um, too little for $slots pins"
}
puts [format "pins: west and east at a pitch of %.3f um from %.3f um" $pitch $span_bottom]

set slot 0
foreach west_name $west east_name $east {
  set layer [expr {$slot % 2 ? "M6" : "M4"}]
  set y [on_track $layer [expr {$span_bottom + $slot * $pitch}]]
  put_pin $west_name $layer 0 $y 1
  put_pin $east_name $layer $die_width $y 1
  incr slot
}

# North: the coefficient word over the two bank channels, half a word each
lassign [macro_box *u_coef_bank0*] - - channel_a_left -
lassign [macro_box *u_coef_bank1*] channel_a_right - - -
lassign [macro_box *u_coef_bank2*] - - channel_b_left -
lassign [macro_box *u_coef_bank3*] channel_b_right - - -
set channel_pins [list \
  [concat coef_valid coef_first [lrange [bus_bits coef_data 128] 0 63]] \
  [concat [lrange [bus_bits coef_data 128] 64 127] coef_ready]]
foreach names $channel_pins left [list $channel_a_left $channel_b_left] right [list $channel_a_right $channel_b_right] {
  set start [expr {($left + $right) / 2.0 - ([llength $names] - 1) * 0.192 / 2.0}]
  set slot 0
  foreach name $names {
    set layer [expr {$slot % 2 ? "M7" : "M5"}]
    put_pin $name $layer [on_track $layer [expr {$start + $slot * 0.192}]] $die_height 0
    incr slot
  }
}

# South: clk_core at the south-west corner, the test and ring pins next to it
put_pin clk_core M5 [on_track M5 [expr {$core_left + 1.0}]] 0 0
set south [concat rst_core_n scan_mode scan_en [bus_bits scan_in 9] [bus_bits scan_out 9] clk_ring rst_ring_n]
set slot 0
foreach name $south {
  set layer [expr {$slot % 2 ? "M7" : "M5"}]
  put_pin $name $layer [on_track $layer [expr {$core_left + 3.0 + $slot * 0.384}]] 0 0
  incr slot
}

# every port placed and fixed
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
    set placed 1
  }
  if {!$placed} {
    error "pins: [$bterm getName] has no place"
  }
}

write_stage_db
