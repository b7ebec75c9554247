name,figure,value
engine,bench_tile_cycles,69691
engine,cell_area_um2,5913.05
engine,core_area_um2,82012.5
engine,die_area_um2,82012.5
engine,excepted_endpoints,496
engine,exceptions,20
engine,hold_slack_ns,0.004493
engine,max_delays_ns,0.909
engine,multicycles,21
engine,period_ns,0.909
engine,power_mw,198.03
engine,setup_slack_ns,0.04081
engine,synth_cells,20177
engine,timed_endpoints,35675
engine,wire_length_um,436881
slice,bench_tile_cycles,69691
slice,cell_area_um2,1883.85
slice,core_area_um2,6866.28
slice,die_area_um2,7228.91
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.007942
slice,period_ns,0.909
slice,power_mw,23.5498
slice,setup_slack_ns,0.021856
slice,synth_cells,9958
slice,timed_endpoints,12556
slice,wire_length_um,80352.5
