source $::env(FLOW_SCRIPTS)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# every cell now sits on a rail
check_power_grid -net VDD
check_power_grid -net VSS

write_stage_db
