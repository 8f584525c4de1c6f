# layout abstract of the routed block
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

write_abstract_lef $::env(VIEWS_DIR)/talca_wfs.lef
