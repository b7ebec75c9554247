name,figure,value
slice,bench_tile_cycles,69691
slice,cell_area_um2,1872.54
slice,core_area_um2,6866.28
slice,die_area_um2,7228.91
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.00896
slice,period_ns,0.909
slice,setup_slack_ns,0.023414
slice,synth_cells,9958
slice,timed_endpoints,12556
slice,wire_length_um,79154.4
