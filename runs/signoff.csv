name,figure,value
engine,bench_tile_cycles,69691
engine,cell_area_um2,5953.86
engine,core_area_um2,82012.5
engine,die_area_um2,82012.5
engine,excepted_endpoints,496
engine,exceptions,20
engine,hold_slack_ns,0.002251
engine,max_delays_ns,0.909
engine,multicycles,21
engine,period_ns,0.909
engine,power_mw,197.72
engine,setup_slack_ns,0.038164
engine,synth_cells,20186
engine,timed_endpoints,35675
engine,wire_length_um,438005
slice,bench_tile_cycles,69691
slice,cell_area_um2,1894.98
slice,core_area_um2,6866.28
slice,die_area_um2,7228.91
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.009181
slice,period_ns,0.909
slice,power_mw,23.6187
slice,setup_slack_ns,0.028146
slice,synth_cells,9958
slice,timed_endpoints,12556
slice,wire_length_um,81288.8
