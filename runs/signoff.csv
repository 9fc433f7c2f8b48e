name,figure,value
pollino_mos,bench_frame_cycles,22597
pollino_mos,cell_area_um2,2.27285e+06
pollino_mos,core_area_um2,6.86619e+06
pollino_mos,die_area_um2,6.98257e+06
pollino_mos,excepted_endpoints,4518
pollino_mos,exceptions,19
pollino_mos,hold_slack_ns,0.034898
pollino_mos,max_delays_ns,8
pollino_mos,period_ns,8
pollino_mos,power_mw,122.397
pollino_mos,setup_slack_ns,0.169099
pollino_mos,synth_cells,119713
pollino_mos,timed_endpoints,98833
pollino_mos,wire_length_um,8.86847e+06
pollino_mos_eco,bench_frame_cycles,22597
pollino_mos_eco,cell_area_um2,2.27935e+06
pollino_mos_eco,core_area_um2,6.86619e+06
pollino_mos_eco,die_area_um2,6.98257e+06
pollino_mos_eco,eco_changed_pct,0.623171
pollino_mos_eco,excepted_endpoints,4518
pollino_mos_eco,exceptions,19
pollino_mos_eco,hold_slack_ns,0.031044
pollino_mos_eco,max_delays_ns,8
pollino_mos_eco,period_ns,8
pollino_mos_eco,power_mw,122.457
pollino_mos_eco,setup_slack_ns,0.169099
pollino_mos_eco,synth_cells,137195
pollino_mos_eco,timed_endpoints,98833
pollino_mos_eco,wire_length_um,8.86879e+06
