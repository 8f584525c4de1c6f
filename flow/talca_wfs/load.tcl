# libraries of both corners, the database and the functional constraints

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner_files {slow SS fast FF}
set macro_libs [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_128x64.lib]

suppress_message STA 1212
suppress_message STA 1140
define_corners slow fast
foreach {corner tag} $corner_files {
  set vt_list $::env([string toupper $corner]_VT)
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
        if {[string match *250407* $lib]} continue
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(INPUT_DB)

# The synthesis list, less the scan flops, which repair may size, and SLVT, which
# the stages allow only for setup repair.
foreach pattern $::env(DONT_USE_CELLS) {
  if {[string match *_SL $pattern] || [string match SDF* $pattern]} continue
  set_dont_use [get_lib_cells $pattern]
}
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
# Hold repair takes the HB delay cells, which the platform bars with the other *xp*
# cells. One HB4xp67 gives about three BUFx2 of delay at FF in 1.4 times the area of one.
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]

# wire parasitics, and routing layers once there are tracks
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis. These
# are the extraction rules' values; only the supply straps use the two layers.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
}

# The flow times the functional mode as sign-off reads it. The scan inputs stay
# timed with scan_en held at 0, so the shift paths still get hold repair.
proc read_flow_constraints {} {
  read_sdc $::env(SDC_FILE)
}

# Once the grid's connection rules exist, cells added by a stage are joined to the
# supplies before the database is saved, and a supply pin left open stops the flow.
proc write_stage_db {} {
  set block [ord::get_db_block]
  if {[llength [$block getGlobalConnects]] > 0} {
    global_connect
    set open 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
          incr open
        }
      }
    }
    if {$open} {
      error "supply: $open supply pins are not connected"
    }
  }
  write_db $::env(OUTPUT_DB)
}
