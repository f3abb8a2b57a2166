name,figure,value
zoom_engine,cell_area_um2,4399.86
zoom_engine,core_area_um2,19789.5
zoom_engine,die_area_um2,20109.9
zoom_engine,excepted_endpoints,0
zoom_engine,exceptions,2
zoom_engine,hold_slack_ns,0.008227
zoom_engine,period_ns,0.8889
zoom_engine,power_mw,31.5428
zoom_engine,setup_slack_ns,0.003067
zoom_engine,synth_cells,27820
zoom_engine,timed_endpoints,17232
zoom_engine,wire_length_um,167684
