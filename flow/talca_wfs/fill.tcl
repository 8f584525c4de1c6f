source $::env(FLOW_SCRIPTS)/load.tcl

# fill of both flavours, since the placer matches the implant of the gap's neighbours
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
write_stage_db
