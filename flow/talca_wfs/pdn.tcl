source $::env(FLOW_SCRIPTS)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 over the macros' M4 pins, M7,
# then M8 and M9 towards the chip grid, with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The thin rails set the drop, so M5 runs at half the platform's pitch; M7 to M9
# at 5.4 and 10.8 um feed the dense logic in the bank channels.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays break the cut spacing of V6 and V8 on this kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 pins meet the M5 straps that run over them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# cells are not placed yet, so only the grid itself is checked here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage_db
