name,figure,value
pic_lane,bench_leaf_cycles,16
pic_lane,bench_lookup_cycles,5
pic_lane,bench_rewrite_pipelines,4
pic_lane,cell_area_um2,5381.19
pic_lane,core_area_um2,14094.8
pic_lane,die_area_um2,14601.5
pic_lane,excepted_endpoints,0
pic_lane,exceptions,2
pic_lane,hold_slack_ns,0.00969
pic_lane,period_ns,0.8333
pic_lane,power_mw,52.3996
pic_lane,setup_slack_ns,0.007124
pic_lane,synth_cells,30842
pic_lane,timed_endpoints,23844
pic_lane,wire_length_um,342612
pic_lane_1300,bench_leaf_cycles,16
pic_lane_1300,bench_lookup_cycles,5
pic_lane_1300,bench_rewrite_pipelines,4
pic_lane_1300,cell_area_um2,5452.58
pic_lane_1300,core_area_um2,14094.8
pic_lane_1300,die_area_um2,14601.5
pic_lane_1300,excepted_endpoints,0
pic_lane_1300,exceptions,2
pic_lane_1300,hold_slack_ns,0.009226
pic_lane_1300,period_ns,0.7692
pic_lane_1300,power_mw,57.1269
pic_lane_1300,setup_slack_ns,0.014901
pic_lane_1300,synth_cells,29905
pic_lane_1300,timed_endpoints,23844
pic_lane_1300,wire_length_um,338511
pic_top,bench_desc_cycles,2
pic_top,bench_leaf_cycles,16
pic_top,bench_lookup_cycles,5
pic_top,bench_rewrite_pipelines,4
pic_top,cell_area_um2,3435.31
pic_top,core_area_um2,209043
pic_top,die_area_um2,211143
pic_top,excepted_endpoints,1966
pic_top,exceptions,18
pic_top,hold_slack_ns,0.009595
pic_top,leaf_cycles_times_pipelines,64
pic_top,max_delays_ns,17.4999
pic_top,period_ns,0.8333
pic_top,power_mw,544.708
pic_top,setup_slack_ns,0.018971
pic_top,synth_cells,11508
pic_top,timed_endpoints,23049
pic_top,wire_length_um,1.20665e+06
pic_top_1300,bench_desc_cycles,2
pic_top_1300,bench_leaf_cycles,16
pic_top_1300,bench_lookup_cycles,5
pic_top_1300,bench_rewrite_pipelines,4
pic_top_1300,cell_area_um2,3545.86
pic_top_1300,core_area_um2,209043
pic_top_1300,die_area_um2,211143
pic_top_1300,excepted_endpoints,1966
pic_top_1300,exceptions,18
pic_top_1300,hold_slack_ns,0.009728
pic_top_1300,leaf_cycles_times_pipelines,64
pic_top_1300,max_delays_ns,17.3076
pic_top_1300,period_ns,0.7692
pic_top_1300,power_mw,590.811
pic_top_1300,setup_slack_ns,0.021562
pic_top_1300,synth_cells,11547
pic_top_1300,timed_endpoints,23049
pic_top_1300,wire_length_um,1.21614e+06
pic_top_1300_eco1,bench_desc_cycles,2
pic_top_1300_eco1,bench_leaf_cycles,16
pic_top_1300_eco1,bench_lookup_cycles,5
pic_top_1300_eco1,bench_rewrite_pipelines,4
pic_top_1300_eco1,cell_area_um2,3545.23
pic_top_1300_eco1,core_area_um2,209043
pic_top_1300_eco1,die_area_um2,211143
pic_top_1300_eco1,excepted_endpoints,1902
pic_top_1300_eco1,exceptions,18
pic_top_1300_eco1,hold_slack_ns,0.009728
pic_top_1300_eco1,leaf_cycles_times_pipelines,64
pic_top_1300_eco1,max_delays_ns,17.3076
pic_top_1300_eco1,period_ns,0.7692
pic_top_1300_eco1,power_mw,590.811
pic_top_1300_eco1,setup_slack_ns,0.021564
pic_top_1300_eco1,synth_cells,11512
pic_top_1300_eco1,timed_endpoints,23049
pic_top_1300_eco1,wire_length_um,1.2161e+06
pic_top_eco1,bench_desc_cycles,2
pic_top_eco1,bench_leaf_cycles,16
pic_top_eco1,bench_lookup_cycles,5
pic_top_eco1,bench_rewrite_pipelines,4
pic_top_eco1,cell_area_um2,3435
pic_top_eco1,core_area_um2,209043
pic_top_eco1,die_area_um2,211143
pic_top_eco1,excepted_endpoints,1902
pic_top_eco1,exceptions,18
pic_top_eco1,hold_slack_ns,0.009595
pic_top_eco1,leaf_cycles_times_pipelines,64
pic_top_eco1,max_delays_ns,17.4999
pic_top_eco1,period_ns,0.8333
pic_top_eco1,power_mw,544.708
pic_top_eco1,setup_slack_ns,0.018971
pic_top_eco1,synth_cells,11489
pic_top_eco1,timed_endpoints,23049
pic_top_eco1,wire_length_um,1.20664e+06
