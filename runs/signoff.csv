name,figure,value
mld_tile,bench_cycles,609
mld_tile,bench_latency_cycles,10
mld_tile,cell_area_um2,5134.87
mld_tile,core_area_um2,9237.13
mld_tile,die_area_um2,9713.37
mld_tile,excepted_endpoints,0
mld_tile,exceptions,2
mld_tile,hold_slack_ns,0.005004
mld_tile,period_ns,0.909
mld_tile,power_mw,16.548
mld_tile,setup_slack_ns,0.023367
mld_tile,synth_cells,25028
mld_tile,timed_endpoints,32410
mld_tile,wire_length_um,222123
mld_top,bench_latency_cycles,91
mld_top,bench_vectors_per_us,366.7
mld_top,cell_area_um2,2262.33
mld_top,core_area_um2,126255
mld_top,die_area_um2,128109
mld_top,excepted_endpoints,1036
mld_top,exceptions,18
mld_top,hold_slack_ns,0.005877
mld_top,max_delays_ns,0.909
mld_top,period_ns,0.909
mld_top,power_mw,245.835
mld_top,setup_slack_ns,0.061315
mld_top,synth_cells,8261
mld_top,timed_endpoints,27568
mld_top,wire_length_um,335077
