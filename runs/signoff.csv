name,figure,value
mld_tile,bench_cycles,609
mld_tile,bench_latency_cycles,10
mld_tile,cell_area_um2,5192.46
mld_tile,core_area_um2,9237.13
mld_tile,die_area_um2,9713.37
mld_tile,excepted_endpoints,0
mld_tile,exceptions,2
mld_tile,hold_slack_ns,0.006228
mld_tile,period_ns,0.909
mld_tile,power_mw,16.554
mld_tile,setup_slack_ns,0.026654
mld_tile,synth_cells,25028
mld_tile,timed_endpoints,32410
mld_tile,wire_length_um,222551
mld_tile_1200,bench_cycles,609
mld_tile_1200,bench_latency_cycles,10
mld_tile_1200,cell_area_um2,5232.11
mld_tile_1200,core_area_um2,9237.13
mld_tile_1200,die_area_um2,9713.37
mld_tile_1200,excepted_endpoints,0
mld_tile_1200,exceptions,2
mld_tile_1200,hold_slack_ns,0.001381
mld_tile_1200,period_ns,0.833
mld_tile_1200,power_mw,18.3803
mld_tile_1200,setup_slack_ns,0.02955
mld_tile_1200,synth_cells,25764
mld_tile_1200,timed_endpoints,32410
mld_tile_1200,wire_length_um,225765
mld_top,bench_latency_cycles,91
mld_top,bench_vectors_per_us,366.7
mld_top,cell_area_um2,2246.82
mld_top,core_area_um2,126255
mld_top,die_area_um2,128109
mld_top,excepted_endpoints,1036
mld_top,exceptions,18
mld_top,hold_slack_ns,0.005984
mld_top,max_delays_ns,0.909
mld_top,period_ns,0.909
mld_top,power_mw,245.617
mld_top,setup_slack_ns,0.041815
mld_top,synth_cells,8259
mld_top,timed_endpoints,27630
mld_top,wire_length_um,330846
mld_top_1200,bench_latency_cycles,91
mld_top_1200,bench_list_emptied_latency_ns,14.123
mld_top_1200,bench_vectors_per_us,400.2
mld_top_1200,cell_area_um2,2300.37
mld_top_1200,core_area_um2,126255
mld_top_1200,die_area_um2,128109
mld_top_1200,excepted_endpoints,1044
mld_top_1200,exceptions,12
mld_top_1200,hold_slack_ns,0.005587
mld_top_1200,max_delays_ns,0.833
mld_top_1200,period_ns,0.833
mld_top_1200,power_mw,267.7
mld_top_1200,setup_slack_ns,0.002749
mld_top_1200,synth_cells,8276
mld_top_1200,timed_endpoints,27680
mld_top_1200,wire_length_um,337548
mld_top_eco,bench_latency_cycles,91
mld_top_eco,bench_list_emptied_latency_ns,18.284
mld_top_eco,bench_vectors_per_us,366.7
mld_top_eco,cell_area_um2,2246.82
mld_top_eco,core_area_um2,126255
mld_top_eco,die_area_um2,128109
mld_top_eco,excepted_endpoints,1040
mld_top_eco,exceptions,20
mld_top_eco,hold_slack_ns,0.005568
mld_top_eco,max_delays_ns,0.909
mld_top_eco,period_ns,0.909
mld_top_eco,power_mw,245.632
mld_top_eco,setup_slack_ns,0.041891
mld_top_eco,synth_cells,8275
mld_top_eco,timed_endpoints,27640
mld_top_eco,wire_length_um,333151
mld_top_eco2,bench_latency_cycles,91
mld_top_eco2,bench_list_emptied_latency_ns,18.284
mld_top_eco2,bench_vectors_per_us,366.7
mld_top_eco2,cell_area_um2,2246.82
mld_top_eco2,core_area_um2,126255
mld_top_eco2,die_area_um2,128109
mld_top_eco2,excepted_endpoints,1044
mld_top_eco2,exceptions,20
mld_top_eco2,hold_slack_ns,0.005646
mld_top_eco2,max_delays_ns,0.909
mld_top_eco2,period_ns,0.909
mld_top_eco2,power_mw,245.634
mld_top_eco2,setup_slack_ns,0.042148
mld_top_eco2,synth_cells,8297
mld_top_eco2,timed_endpoints,27644
mld_top_eco2,wire_length_um,333530
