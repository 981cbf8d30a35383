name,figure,value
pic_lane,bench_desc_cycles,2
pic_lane,bench_leaf_cycles,16
pic_lane,bench_lookup_cycles,5
pic_lane,bench_rewrite_pipelines,4
pic_lane,cell_area_um2,5294.38
pic_lane,core_area_um2,14094.8
pic_lane,die_area_um2,14601.5
pic_lane,excepted_endpoints,0
pic_lane,exceptions,2
pic_lane,hold_slack_ns,0.010098
pic_lane,period_ns,0.8333
pic_lane,power_mw,43.251
pic_lane,setup_slack_ns,0.004349
pic_lane,synth_cells,29817
pic_lane,timed_endpoints,23844
pic_lane,wire_length_um,331603
