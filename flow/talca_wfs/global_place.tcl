source $::env(FLOW_SCRIPTS)/load.tcl
read_flow_constraints

set_dont_use $slvt_cells
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_stage_db
