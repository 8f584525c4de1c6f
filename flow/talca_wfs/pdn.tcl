source $::env(FLOW_SCRIPTS)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# M9 pairs (ground, then power) are centred on the even accumulator bank, so that both
# of its rails are fed from straight above instead of one over M8 from the side.
set bank [[$block findInst u_accumulator/u_acc_even/u_macro] getBBox]
set bank_center [expr {([$bank xMin] + [$bank xMax]) / 2.0 / $dbu}]
set m9_offset [expr {fmod($bank_center - $core_x - 1.6, 10.8)}]

# rails on M1 and M2, straps on M5 to M7, then M8 and M9 towards the chip grid,
# with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The thin rails set the drop in the logic, so M5 runs at half the platform's pitch.
# M6 at 2.7 um collects the memories' current from their M5 straps.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays break the cut spacing of V6 and V8 on this kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 pairs over the M4 pins, one pair centred on the macro
# A memory grid replaces the core's M5 over its area. It has no halo, because a halo
# also removes the core straps beside the macro and leaves the rail ends there unstrapped.
foreach {master pitch} {fakeregfile_128x64 0.54 fakeram_256x128 1.08 fakeram_256x64 1.08} {
  set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {0 0 0 0}
  add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
    -offset [expr {fmod($width / 2 - 0.096, $pitch)}]
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

# cells are not placed yet, so only the grid itself is checked here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage_db
