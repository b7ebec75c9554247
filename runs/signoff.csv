name,figure,value
engine,bench_tile_cycles,69691
engine,cell_area_um2,6064.04
engine,core_area_um2,82012.5
engine,die_area_um2,82012.5
engine,excepted_endpoints,25933
engine,exceptions,21
engine,hold_slack_ns,0.004247
engine,max_delays_ns,10.909
engine,multicycles,21
engine,period_ns,0.909
engine,power_mw,197.732
engine,setup_slack_ns,0.041143
engine,synth_cells,20172
engine,timed_endpoints,44154
engine,wire_length_um,441737
engine_eco,bench_tile_cycles,69691
engine_eco,cell_area_um2,6064.04
engine_eco,core_area_um2,82012.5
engine_eco,die_area_um2,82012.5
engine_eco,excepted_endpoints,25942
engine_eco,exceptions,21
engine_eco,hold_slack_ns,0.004269
engine_eco,max_delays_ns,10.909
engine_eco,multicycles,21
engine_eco,period_ns,0.909
engine_eco,power_mw,197.744
engine_eco,setup_slack_ns,0.041143
engine_eco,synth_cells,20195
engine_eco,timed_endpoints,44169
engine_eco,wire_length_um,444221
engine_hs,bench_tile_cycles,69691
engine_hs,cell_area_um2,5482.65
engine_hs,core_area_um2,82012.5
engine_hs,die_area_um2,82012.5
engine_hs,excepted_endpoints,25942
engine_hs,exceptions,21
engine_hs,hold_slack_ns,0.00243
engine_hs,max_delays_ns,10.833
engine_hs,multicycles,23
engine_hs,period_ns,0.833
engine_hs,power_mw,198.93
engine_hs,setup_slack_ns,0.017219
engine_hs,synth_cells,20195
engine_hs,tile_time_ns,58052.6
engine_hs,timed_endpoints,44169
engine_hs,wire_length_um,440362
engine_hst,bench_tile_cycles,69691
engine_hst,cell_area_um2,5459.52
engine_hst,core_area_um2,82012.5
engine_hst,die_area_um2,82012.5
engine_hst,excepted_endpoints,25948
engine_hst,exceptions,21
engine_hst,hold_slack_ns,0.004935
engine_hst,max_delays_ns,10.833
engine_hst,multicycles,23
engine_hst,period_ns,0.833
engine_hst,power_mw,198.929
engine_hst,setup_slack_ns,0.008312
engine_hst,synth_cells,20192
engine_hst,tile_time_ns,58052.6
engine_hst,timed_endpoints,44179
engine_hst,wire_length_um,445687
engine_lp,bench_tile_cycles,69691
engine_lp,cell_area_um2,5491.15
engine_lp,core_area_um2,82012.5
engine_lp,die_area_um2,82012.5
engine_lp,excepted_endpoints,25942
engine_lp,exceptions,21
engine_lp,hold_slack_ns,0.004215
engine_lp,max_delays_ns,10.909
engine_lp,multicycles,21
engine_lp,period_ns,0.909
engine_lp,power_mw,189.806
engine_lp,setup_slack_ns,0.042048
engine_lp,synth_cells,20369
engine_lp,timed_endpoints,44169
engine_lp,wire_length_um,445770
engine_sp,bench_tile_cycles,69691
engine_sp,cell_area_um2,5373.27
engine_sp,core_area_um2,108336
engine_sp,die_area_um2,108336
engine_sp,excepted_endpoints,25942
engine_sp,exceptions,21
engine_sp,hold_slack_ns,0.005431
engine_sp,max_delays_ns,10.909
engine_sp,multicycles,21
engine_sp,period_ns,0.909
engine_sp,power_mw,184.321
engine_sp,setup_slack_ns,0.038623
engine_sp,synth_cells,20216
engine_sp,timed_endpoints,44169
engine_sp,wire_length_um,463542
engine_st,bench_tile_cycles,69691
engine_st,cell_area_um2,5426.27
engine_st,core_area_um2,108336
engine_st,die_area_um2,108336
engine_st,excepted_endpoints,25948
engine_st,exceptions,21
engine_st,hold_slack_ns,0.009263
engine_st,max_delays_ns,10.909
engine_st,multicycles,21
engine_st,period_ns,0.909
engine_st,power_mw,184.329
engine_st,setup_slack_ns,0.013244
engine_st,synth_cells,20192
engine_st,timed_endpoints,44179
engine_st,wire_length_um,467794
slice,bench_tile_cycles,69691
slice,cell_area_um2,1904.43
slice,core_area_um2,6866.28
slice,die_area_um2,7228.91
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.009455
slice,period_ns,0.909
slice,power_mw,23.4977
slice,setup_slack_ns,0.017809
slice,synth_cells,9958
slice,timed_endpoints,15005
slice,wire_length_um,80866.1
slice_hs,bench_tile_cycles,69691
slice_hs,cell_area_um2,1844.69
slice_hs,core_area_um2,6866.28
slice_hs,die_area_um2,7228.91
slice_hs,excepted_endpoints,0
slice_hs,exceptions,1
slice_hs,hold_slack_ns,0.008099
slice_hs,period_ns,0.833
slice_hs,power_mw,23.6038
slice_hs,setup_slack_ns,0.040031
slice_hs,synth_cells,9958
slice_hs,tile_time_ns,58052.6
slice_hs,timed_endpoints,15005
slice_hs,wire_length_um,86410.8
slice_lp,bench_tile_cycles,69691
slice_lp,cell_area_um2,1778.41
slice_lp,core_area_um2,6866.28
slice_lp,die_area_um2,7228.91
slice_lp,excepted_endpoints,0
slice_lp,exceptions,1
slice_lp,hold_slack_ns,0.007293
slice_lp,period_ns,0.909
slice_lp,power_mw,22.5766
slice_lp,setup_slack_ns,0.045995
slice_lp,synth_cells,9958
slice_lp,timed_endpoints,15005
slice_lp,wire_length_um,78323.4
slice_sp,bench_tile_cycles,69691
slice_sp,cell_area_um2,1945.89
slice_sp,core_area_um2,9600.67
slice_sp,die_area_um2,10028.6
slice_sp,excepted_endpoints,0
slice_sp,exceptions,1
slice_sp,hold_slack_ns,0.007452
slice_sp,period_ns,0.909
slice_sp,power_mw,21.8982
slice_sp,setup_slack_ns,0.042214
slice_sp,synth_cells,11179
slice_sp,timed_endpoints,15112
slice_sp,wire_length_um,90400.1
