name,figure,value
pollino_mos,bench_frame_cycles,22597
pollino_mos,cell_area_um2,2.2803e+06
pollino_mos,core_area_um2,6.86619e+06
pollino_mos,die_area_um2,6.98257e+06
pollino_mos,excepted_endpoints,4552
pollino_mos,exceptions,23
pollino_mos,hold_slack_ns,0.030786
pollino_mos,max_delays_ns,8
pollino_mos,period_ns,8
pollino_mos,power_mw,123.317
pollino_mos,setup_slack_ns,0.297889
pollino_mos,synth_cells,119460
pollino_mos,timed_endpoints,98865
pollino_mos,wire_length_um,8.97058e+06
pollino_mos_eco,bench_frame_cycles,22597
pollino_mos_eco,cell_area_um2,2.28867e+06
pollino_mos_eco,core_area_um2,6.86619e+06
pollino_mos_eco,die_area_um2,6.98257e+06
pollino_mos_eco,eco_changed_pct,0.803469
pollino_mos_eco,excepted_endpoints,4552
pollino_mos_eco,exceptions,23
pollino_mos_eco,hold_slack_ns,0.02851
pollino_mos_eco,max_delays_ns,8
pollino_mos_eco,period_ns,8
pollino_mos_eco,power_mw,123.416
pollino_mos_eco,setup_slack_ns,0.09661
pollino_mos_eco,synth_cells,137843
pollino_mos_eco,timed_endpoints,98865
pollino_mos_eco,wire_length_um,8.98507e+06
