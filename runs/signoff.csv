name,figure,value
dsc_lane,bench_full_end_ns,31984
dsc_lane,bench_full_start_ns,16378
dsc_lane,bench_idle_end_ns,44520
dsc_lane,bench_idle_start_ns,43093
dsc_lane,bench_voxels_per_kcycle,11992
dsc_lane,bench_w5_input_bound_per_kcycle,3200
dsc_lane,bench_w5_voxels_per_kcycle,3199
dsc_lane,bench_writer_behind_rows,12
dsc_lane,bench_zoom2_voxels_per_kcycle,11994
dsc_lane,bench_zoom4_voxels_per_kcycle,11987
dsc_lane,bench_zoom_voxels_per_kcycle,11979
dsc_lane,cell_area_um2,8811.82
dsc_lane,core_area_um2,31814.7
dsc_lane,die_area_um2,32596.6
dsc_lane,excepted_endpoints,0
dsc_lane,exceptions,2
dsc_lane,hold_slack_ns,0.013538
dsc_lane,period_ns,0.714
dsc_lane,power_mw,199.568
dsc_lane,setup_slack_ns,0.0241
dsc_lane,synth_cells,49201
dsc_lane,timed_endpoints,46122
dsc_lane,wire_length_um,508491
dsc_top,bench_full_end_ns,31984
dsc_top,bench_full_start_ns,16378
dsc_top,bench_idle_end_ns,44520
dsc_top,bench_idle_start_ns,43093
dsc_top,bench_voxels_per_kcycle,11992
dsc_top,bench_w5_input_bound_per_kcycle,3200
dsc_top,bench_w5_voxels_per_kcycle,3199
dsc_top,bench_writer_behind_rows,12
dsc_top,bench_zoom2_voxels_per_kcycle,11994
dsc_top,bench_zoom4_voxels_per_kcycle,11987
dsc_top,bench_zoom_voxels_per_kcycle,11979
dsc_top,cell_area_um2,12729.3
dsc_top,core_area_um2,251995
dsc_top,die_area_um2,254169
dsc_top,excepted_endpoints,283
dsc_top,exceptions,12
dsc_top,hold_slack_ns,0.013083
dsc_top,max_delays_ns,0.714
dsc_top,period_ns,0.714
dsc_top,power_mw,1244.49
dsc_top,setup_slack_ns,0.020542
dsc_top,synth_cells,60125
dsc_top,timed_endpoints,73814
dsc_top,wire_length_um,726360
dsc_top_eco,bench_full_end_ns,31984
dsc_top_eco,bench_full_start_ns,16378
dsc_top_eco,bench_idle_end_ns,44520
dsc_top_eco,bench_idle_start_ns,43093
dsc_top_eco,bench_voxels_per_kcycle,11992
dsc_top_eco,bench_w5_input_bound_per_kcycle,3200
dsc_top_eco,bench_w5_voxels_per_kcycle,3199
dsc_top_eco,bench_writer_behind_rows,12
dsc_top_eco,bench_zoom2_voxels_per_kcycle,11994
dsc_top_eco,bench_zoom4_voxels_per_kcycle,11987
dsc_top_eco,bench_zoom_voxels_per_kcycle,11979
dsc_top_eco,cell_area_um2,12522.4
dsc_top_eco,core_area_um2,251995
dsc_top_eco,die_area_um2,254169
dsc_top_eco,excepted_endpoints,356
dsc_top_eco,exceptions,14
dsc_top_eco,hold_slack_ns,0.012607
dsc_top_eco,max_delays_ns,0.714
dsc_top_eco,period_ns,0.714
dsc_top_eco,power_mw,1242.93
dsc_top_eco,setup_slack_ns,0.028501
dsc_top_eco,synth_cells,61668
dsc_top_eco,timed_endpoints,73824
dsc_top_eco,wire_length_um,704679
