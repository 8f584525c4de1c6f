# layout abstract of the routed block
set lef $::env(VIEWS_DIR)/talca_wfs.lef
set abutment_step 1.728

# An existing abstract can be checked alone with VIEWS_LEF_CHECK=1.
if {![info exists ::env(VIEWS_LEF_CHECK)] || !$::env(VIEWS_LEF_CHECK)} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]

  # All M9 metal of the block is its supply pins, on which the level above lands straps of
  # its own. The straps and their vias leave the session's copy, so that the abstract gives
  # no M9 obstruction, where such a strap would count as a short.
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getTechVia] ne "NULL"} {
          set top [[$box getTechVia] getTopLayer]
        } elseif {[$box isVia]} {
          set top [[$box getBlockVia] getTopLayer]
        } else {
          set top [$box getTechLayer]
        }
        if {$top ne "NULL" && [$top getName] eq "M9"} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "views: $removed M9 shapes left out of the abstract"

  write_abstract_lef $lef.raw

  # write_abstract_lef also obstructs the cells' implant layers. They are left out,
  # because the level above places nothing over the block and a LEF reader may take
  # an obstruction on a layer it does not route as an error.
  set source [open $lef.raw]
  set target [open $lef w]
  set in_obstruction 0
  set keep 1
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [regexp {^M[1-8]$} $layer]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $lef.raw
}

# check of the written abstract
set failures 0
proc fail {message} {
  puts "views: FAIL $message"
  incr ::failures
}

set pins {}
set obstruction_layers {}
set source [open $lef]
set pin ""
set layer ""
set in_obstruction 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} continue
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$in_obstruction} {
      lappend obstruction_layers $layer
    }
    continue
  }
  if {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict lappend pins $pin [list $layer $x0 $y0 $x1 $y1]
  }
}
close $source

# outline on the abutment step
set steps [expr {$width / $abutment_step}]
if {abs($steps - round($steps)) > 1e-6} {
  fail "width $width um is not a multiple of $abutment_step um"
}

# every signal pin on one edge; west inputs and east outputs in pairs
set edges {west 0 east 0 north 0 south 0}
dict for {name shapes} $pins {
  if {$name in {VDD VSS}} continue
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if {$x0 == 0} {
    set edge west
  } elseif {$x1 == $width} {
    set edge east
  } elseif {$y1 == $height} {
    set edge north
  } elseif {$y0 == 0} {
    set edge south
  } else {
    fail "$name lies on no edge"
    continue
  }
  dict incr edges $edge
  if {$edge eq "west" && [string match *_in_* $name]} {
    set twin [string map {_in_ _out_} $name]
    if {![dict exists $pins $twin]} {
      fail "$name has no east twin $twin"
      continue
    }
    lassign [lindex [dict get $pins $twin] 0] twin_layer tx0 ty0 tx1 ty1
    if {$twin_layer ne $layer || $ty0 != $y0 || $ty1 != $y1 || $tx1 != $width} {
      fail "$name ($layer at $y0) and $twin ($twin_layer at $ty0, east edge at $tx1) do not match"
    }
  }
}

# supply pins on M9 alone
foreach net {VDD VSS} {
  if {![dict exists $pins $net]} {
    fail "no $net pin"
    continue
  }
  set layers [lsort -unique [lmap shape [dict get $pins $net] {lindex $shape 0}]]
  if {$layers ne "M9"} {
    fail "$net pins on $layers"
  }
}

# Obstructions on every routing layer of the block's own wiring, and M8 for its supply
# straps, which the level above keeps clear of. None on M9, where the level above lands.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $obstruction_layers} {
    fail "no obstruction on $layer"
  }
}
foreach layer $obstruction_layers {
  if {![regexp {^M[1-8]$} $layer]} {
    fail "obstruction on $layer"
  }
}

puts [format "views: %s, %s x %s um (%d abutment steps), pins west %d east %d north %d south %d, obstructions on %s" \
  [file tail $lef] $width $height [expr {round($steps)}] {*}[dict values $edges] [join [lsort -unique $obstruction_layers] " "]]
if {$failures} {
  exit 1
}
