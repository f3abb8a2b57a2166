name,figure,value
bagworm_spec,bench_cycles,57458
bagworm_spec,bench_fine_channels_per_kcycle,500
bagworm_spec,bench_workload_window_end_ns,48951.7
bagworm_spec,bench_workload_window_start_ns,19824.2
bagworm_spec,cell_area_um2,6285.79
bagworm_spec,core_area_um2,186566
bagworm_spec,die_area_um2,188453
bagworm_spec,excepted_endpoints,836
bagworm_spec,exceptions,6
bagworm_spec,hold_slack_ns,4.9e-05
bagworm_spec,max_delays_ns,0.8889
bagworm_spec,period_ns,0.8889
bagworm_spec,power_mw,282.706
bagworm_spec,setup_slack_ns,0.010537
bagworm_spec,synth_cells,32141
bagworm_spec,timed_endpoints,30368
bagworm_spec,wire_length_um,422095
zoom_engine,cell_area_um2,4365.94
zoom_engine,core_area_um2,19789.5
zoom_engine,die_area_um2,20109.9
zoom_engine,excepted_endpoints,0
zoom_engine,exceptions,2
zoom_engine,hold_slack_ns,6.9e-05
zoom_engine,period_ns,0.8889
zoom_engine,power_mw,31.4685
zoom_engine,setup_slack_ns,0.005188
zoom_engine,synth_cells,27820
zoom_engine,timed_endpoints,17232
zoom_engine,wire_length_um,167290
