# libraries of both corners, or of the one that PAIR_CORNER names, the block by its
# views, then the database or the netlist. Each corner reads the block's pair of views:
# the late view for max paths (setup), the early view for min paths (hold).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set views $::env(BLOCK_VIEWS)

suppress_message STA 1212
suppress_message STA 1140
set corners {slow SS fast FF}
if {[info exists ::env(PAIR_CORNER)]} {
  set corners [list $::env(PAIR_CORNER) [dict get $corners $::env(PAIR_CORNER)]]
} else {
  define_corners slow fast
}
proc read_corner_liberty {corner file args} {
  if {[info exists ::env(PAIR_CORNER)]} {
    read_liberty {*}$args $file
  } else {
    read_liberty -corner $corner {*}$args $file
  }
}
foreach {corner tag} $corners {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_LVT_${tag}_nldm_*.lib*] {
      if {[string match *250407* $lib]} continue
      read_corner_liberty $corner $lib
    }
  }
  read_corner_liberty $corner $views/talca_wfs_$corner.lib -max
  read_corner_liberty $corner $views/talca_wfs_${corner}_early.lib -min
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $views/talca_wfs.lef
  read_verilog $::env(INPUT_NETLIST)
  link_design talca_wfs_pair
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire parasitics; M8 and M9 carry only the grid
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal M2-M7
  set_routing_layers -clock M6-M7
}

proc write_stage_db {} {
  set block [ord::get_db_block]
  if {[llength [$block getGlobalConnects]] > 0} {
    global_connect
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          error "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  write_db $::env(OUTPUT_DB)
}
