name,figure,value
pollino_mos,bench_frame_cycles,22597
pollino_mos,cell_area_um2,2.38311e+06
pollino_mos,core_area_um2,6.86619e+06
pollino_mos,die_area_um2,6.98257e+06
pollino_mos,excepted_endpoints,4518
pollino_mos,exceptions,19
pollino_mos,hold_slack_ns,0.097223
pollino_mos,max_delays_ns,8
pollino_mos,period_ns,8
pollino_mos,power_mw,134.444
pollino_mos,setup_slack_ns,0.044774
pollino_mos,synth_cells,129216
pollino_mos,timed_endpoints,98539
pollino_mos,wire_length_um,9.79847e+06
