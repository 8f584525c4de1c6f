set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# cells at this corner alone
suppress_message STA 1212
suppress_message STA 1140
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
      if {[string match *250407* $lib]} continue
      read_liberty $lib
    }
  }
}
# The memories have a typical view only, which every corner reads.
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$name.lib
}

read_db $::env(VIEWS_DB)

# extracted parasitics of the routed block; a placed one is estimated. The early view
# reads them again after each load that it sets, since a load set later is timed with
# the parasitics reduced for the one before.
proc read_view_parasitics {} {
  if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
}
read_view_parasitics
if {$::env(VIEWS_SPEF) eq ""} {
  puts "views: $corner parasitics estimated from placement"
}

# A mode's constraints as the flow and sign-off read them, written out with the port
# budgets' reference register resolved, so that the file needs no helper of its own.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/talca_wfs_$mode.sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  exit 0
}

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The clock tree's insertion stays inside every arc, and the source latency is the caller's.
set_clock_latency -source 0 [all_clocks]

# The early view, from this corner's late view and the block's early paths
if {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY) ne ""} {
  source [file join [file dirname [info script]] views_early.tcl]
  exit 0
}

# the late view
write_timing_model -library_name talca_wfs_$corner -cell_name talca_wfs \
  $::env(VIEWS_DIR)/talca_wfs_$corner.lib

# clock pin latency at this corner, for the level that balances its tap
foreach clock {clk_core clk_ring} {
  report_clock_latency -clock $clock -digits 1
}
