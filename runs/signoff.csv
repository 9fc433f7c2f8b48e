name,figure,value
pollino_mos,bench_frame_cycles,22597
pollino_mos,cell_area_um2,2.2858e+06
pollino_mos,core_area_um2,6.86619e+06
pollino_mos,die_area_um2,6.98257e+06
pollino_mos,excepted_endpoints,4432
pollino_mos,exceptions,19
pollino_mos,hold_slack_ns,0.032364
pollino_mos,max_delays_ns,8
pollino_mos,period_ns,8
pollino_mos,power_mw,123.557
pollino_mos,setup_slack_ns,0.085254
pollino_mos,synth_cells,119419
pollino_mos,timed_endpoints,98815
pollino_mos,wire_length_um,8.88977e+06
pollino_mos_eco,bench_frame_cycles,22597
pollino_mos_eco,cell_area_um2,2.29379e+06
pollino_mos_eco,core_area_um2,6.86619e+06
pollino_mos_eco,die_area_um2,6.98257e+06
pollino_mos_eco,eco_changed_pct,0.762795
pollino_mos_eco,excepted_endpoints,4432
pollino_mos_eco,exceptions,19
pollino_mos_eco,hold_slack_ns,0.028339
pollino_mos_eco,max_delays_ns,8
pollino_mos_eco,period_ns,8
pollino_mos_eco,power_mw,123.641
pollino_mos_eco,setup_slack_ns,0.109316
pollino_mos_eco,synth_cells,138123
pollino_mos_eco,timed_endpoints,98815
pollino_mos_eco,wire_length_um,8.89714e+06
