# Routes of some nets on a routed block. A route of the whole block with those nets
# unrouted reroutes their neighbours too, clock nets among them (run 12: 532 nets'
# wires changed for 23 routed, 244 of them clock nets, the whole trunk). So every other
# routed net is held: its wire is detached and its shapes stand in its place as special
# wires, which the router keeps as they are, and the router sees only the nets to route.
# release_nets puts the wires back. Patches (RECT) are read from the raw wire, since
# the path iterator leaves them out.
proc hold_nets {{free {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $free [$net getName]] >= 0} continue
    set swire [odb::dbSWire_create $net ROUTED]

    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }

    # patches: PATH layer, X, Y, then RECT dx1 dy1 dx2 dy2
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      if {([$wire getOpcode $index] & 31) != 14} continue
      set ops [lmap offset {-3 -2 -1} {expr {[$wire getOpcode [expr {$index + $offset}]] & 31}}]
      if {$ops ne {0 4 5}} {
        error "route: a patch of [$net getName] does not follow a point of its own path"
      }
      set layer [$tech findLayer [$wire getData [expr {$index - 3}]]]
      set x [$wire getData [expr {$index - 2}]]
      set y [$wire getData [expr {$index - 1}]]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      incr shapes
    }

    # the router reads a guide of a special net as an error (DRT-0218)
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides

    # Instance pins of a special net crash the router as it writes the access points
    # (dbITerm::setAccessPoint), so they are disconnected for the route. Block pins
    # stay connected, since a block pin without a net crashes it too.
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }

    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $guides $iterms]
  }
  puts "route: [llength $held] nets held, $shapes shapes"
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire guides iterms
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "route: the router wrote a wire on the held net [$net getName]"
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
  }
  puts "route: [llength $held] nets released"
}
