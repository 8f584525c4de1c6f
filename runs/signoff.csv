name,figure,value
talca_wfs,bench_frame_latency_cycles,282
talca_wfs,bench_macs_per_cycle,8
talca_wfs,bench_passthrough_cycles,2
talca_wfs,cell_area_um2,5427.74
talca_wfs,core_area_um2,21531.6
talca_wfs,die_area_um2,22175.6
talca_wfs,excepted_endpoints,4902
talca_wfs,exceptions,16
talca_wfs,hold_slack_ns,0.003454
talca_wfs,max_delays_ns,5.941
talca_wfs,period_ns,0.941
talca_wfs,power_mw,66.4049
talca_wfs,setup_slack_ns,0.005655
talca_wfs,synth_cells,38113
talca_wfs,timed_endpoints,19770
talca_wfs,wire_length_um,278952
talca_wfs_pair,bench_frame_latency_cycles,284
talca_wfs_pair,bench_macs_per_cycle,8
talca_wfs_pair,cell_area_um2,42.457
talca_wfs_pair,core_area_um2,52221.8
talca_wfs_pair,die_area_um2,52765.1
talca_wfs_pair,excepted_endpoints,16
talca_wfs_pair,exceptions,8
talca_wfs_pair,hold_slack_ns,0.014547
talca_wfs_pair,max_delays_ns,5.941
talca_wfs_pair,period_ns,0.941
talca_wfs_pair,power_mw,133.898
talca_wfs_pair,setup_slack_ns,0.066869
talca_wfs_pair,synth_cells,556
talca_wfs_pair,timed_endpoints,1366
talca_wfs_pair,wire_length_um,6136.57
