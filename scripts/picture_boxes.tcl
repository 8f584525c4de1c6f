# Usage: PICTURE_KIND=block|clock|pair PICTURE_DB=x.odb PICTURE_BOXES=out.txt
#   [PICTURE_SDC=x.sdc PICTURE_SPEF=x.spef PICTURE_CLOCK=clk_core] openroad -exit -no_init scripts/picture_boxes.tcl
# The clock kind needs the three bracketed settings; an empty PICTURE_SPEF estimates
# the parasitics from placement.
# Writes the box list that scripts/picture_draw.py turns into a picture, in um.

set kind $::env(PICTURE_KIND)
if {![file exists $::env(PICTURE_DB)]} {
  puts "picture_boxes: no database $::env(PICTURE_DB)"
  exit 1
}

# clock mode: cells at SS, so that the sinks' insertion comes out of the database
if {$kind eq "clock"} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_message STA 1212
  suppress_message STA 1140
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
        if {[string match *250407* $lib]} continue
        read_liberty $lib
      }
    }
  }
  foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$name.lib
  }
}

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}
proc box_line {kind name box args} {
  puts $::out [join [list $kind $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] {*}$args]]
}
proc physical_only {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# Cells of the block by unit. Cells that synthesis or the flow put at the top level go
# by what made them: the clock tree, hold repair, port buffers and other repair.
proc cell_group {inst} {
  set name [$inst getName]
  set unit [lindex [split [string map {\\/ /} $name] /] 0]
  if {[string match *_reset_sync $unit]} {
    return "reset synchronizers"
  }
  if {[string match u_* $unit] && $unit ne $name} {
    return $unit
  }
  switch -regexp -- $name {
    {^clk(buf|load)} { return "clock tree" }
    {^(hold|delaybuf)} { return "hold buffers" }
    {^(input|output)\d|_input$} { return "port buffers" }
    default { return "repair buffers" }
  }
}

box_line die - [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line macro [$master getName] [$inst getBBox] [$inst getOrient] [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    box_line pin [$bterm getName] [$bpin getBBox]
  }
}

if {$kind eq "block" || $kind eq "pair"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set group [expr {$kind eq "pair" ? "pair cells" : [cell_group $inst]}]
    box_line cell [string map {" " _} $group] [$inst getBBox]
  }
}

# Clock mode: each clock net from its driver to every load, and the insertion of each
# sink, the late arrival of the rising edge at SS from the clock pin without derate.
if {$kind eq "clock"} {
  set clock_name $::env(PICTURE_CLOCK)
  read_sdc $::env(PICTURE_SDC)
  if {$::env(PICTURE_SPEF) ne ""} {
    read_spef $::env(PICTURE_SPEF)
    set parasitics "extracted parasitics ([file tail $::env(PICTURE_SPEF)])"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement parasitics"
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  puts $out "note $clock_name insertion at SS, $parasitics"

  set sinks [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */[$master getName]] 0]] {
      if {[get_property $lib_pin is_clock]} {
        lappend sinks [get_pins [$inst getName]/[get_property $lib_pin name]]
      }
    }
  }
  sta::find_timing_cmd 1
  set reached {}
  foreach pin $sinks {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \^max (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $clock_name} {
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
    if {$latest eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    dict set reached [$inst getName] 1
    box_line [expr {[[$inst getMaster] isBlock] ? "macro_sink" : "sink"}] [get_full_name $pin] [$iterm getBBox] [format %.1f $latest]
  }

  # the tree: every net from the clock pin through buffers and clock gates to the sinks
  set nets {}
  set front [list [[$block findBTerm [get_name [get_property [get_clocks $clock_name] sources]]] getNet]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
        box_line driver [[$iterm getInst] getName] $driver
      }
    }
    if {$driver eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      if {$bterm eq ""} continue
      set driver [[lindex [$bterm getBPins] 0] getBBox]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getBBox]
      puts $out [join [list flight [$net getName] \
        [um [expr {([$driver xMin] + [$driver xMax]) / 2}]] [um [expr {([$driver yMin] + [$driver yMax]) / 2}]] \
        [um [expr {([$load xMin] + [$load xMax]) / 2}]] [um [expr {([$load yMin] + [$load yMax]) / 2}]]]]
    }
  }
  puts "picture_boxes: [dict size $reached] sinks of $clock_name on [llength $nets] clock nets"
}
close $out
puts "picture_boxes: $::env(PICTURE_BOXES)"
