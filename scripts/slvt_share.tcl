# Share of SLVT among the placed standard cells, taps aside. Sourced in a session
# that holds the design, or run alone on a database:
#   SLVT_DB=build/talca_wfs/results/3_4_detail_place.odb openroad -exit scripts/slvt_share.tcl

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
}

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SLVT_DB)
}
lassign [slvt_share] slvt cells share
puts [format "slvt_share: %d of %d cells, %.2f%%" $slvt $cells $share]
