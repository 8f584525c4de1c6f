# Share of SLVT among the placed standard cells, taps and fill aside. Sourced in a
# session that holds the design, it only reports. Run alone on a database, it is a
# check that fails above 25%:
#   SLVT_DB=build/talca_wfs/results/3_4_detail_place.odb openroad -exit scripts/slvt_share.tcl

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
}

set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  set database [expr {[info exists ::env(SLVT_DB)] ? $::env(SLVT_DB) : $::env(CHECK_DB)}]
  if {![file exists $database]} {
    puts "slvt_share: FAIL no database $database"
    exit 1
  }
  read_db $database
}
lassign [slvt_share] slvt cells share
puts [format "slvt_share: %d of %d cells, %.2f%%" $slvt $cells $share]

if {$standalone} {
  set limit 25.0
  if {$cells == 0} {
    puts "slvt_share: FAIL no standard cells in $database"
    exit 1
  }
  if {$share > $limit} {
    puts [format "slvt_share: FAIL %.2f%% SLVT is above %.1f%%" $share $limit]
    exit 1
  }
  puts [format "slvt_share: PASS, at most %.1f%%" $limit]
}
