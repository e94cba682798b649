name,figure,value
rtu_tile,bench_bist_cycles,1286
rtu_tile,bench_cycles,4057
rtu_tile,bench_latency_cycles,14
rtu_tile,bench_sustained_end_ns,2971.5
rtu_tile,bench_sustained_start_ns,517.2
rtu_tile,bench_transforms_per_cycle,1
rtu_tile,cell_area_um2,2557.75
rtu_tile,core_area_um2,4411.62
rtu_tile,die_area_um2,4777.28
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,4
rtu_tile,hold_slack_ns,0.011172
rtu_tile,period_ns,0.909
rtu_tile,power_mw,10.1551
rtu_tile,setup_slack_ns,0.023746
rtu_tile,synth_cells,15766
rtu_tile,timed_endpoints,8692
rtu_tile,wire_length_um,76990.7
rtu_tile_1200,bench_bist_cycles,1286
rtu_tile_1200,bench_cycles,4116
rtu_tile_1200,bench_latency_cycles,14
rtu_tile_1200,bench_sustained_end_ns,2727.2
rtu_tile_1200,bench_sustained_start_ns,478.1
rtu_tile_1200,bench_transforms_per_cycle,1
rtu_tile_1200,cell_area_um2,2668.53
rtu_tile_1200,core_area_um2,4411.62
rtu_tile_1200,die_area_um2,4777.28
rtu_tile_1200,excepted_endpoints,0
rtu_tile_1200,exceptions,4
rtu_tile_1200,hold_slack_ns,0.01159
rtu_tile_1200,period_ns,0.833
rtu_tile_1200,power_mw,11.3332
rtu_tile_1200,setup_slack_ns,0.02876
rtu_tile_1200,synth_cells,17329
rtu_tile_1200,timed_endpoints,8792
rtu_tile_1200,wire_length_um,82085.5
rtu_tile_eco1,bench_bist_cycles,1286
rtu_tile_eco1,bench_cycles,4057
rtu_tile_eco1,bench_latency_cycles,14
rtu_tile_eco1,bench_sustained_end_ns,2971.5
rtu_tile_eco1,bench_sustained_start_ns,517.2
rtu_tile_eco1,bench_transforms_per_cycle,1
rtu_tile_eco1,cell_area_um2,2590.52
rtu_tile_eco1,core_area_um2,4411.62
rtu_tile_eco1,die_area_um2,4777.28
rtu_tile_eco1,excepted_endpoints,0
rtu_tile_eco1,exceptions,4
rtu_tile_eco1,hold_slack_ns,0.011246
rtu_tile_eco1,period_ns,0.909
rtu_tile_eco1,power_mw,10.2227
rtu_tile_eco1,setup_slack_ns,0.025589
rtu_tile_eco1,synth_cells,16019
rtu_tile_eco1,timed_endpoints,8792
rtu_tile_eco1,wire_length_um,79064.9
rtu_top,bench_bist_cycles,1286
rtu_top,bench_cycles,4057
rtu_top,bench_latency_cycles,14
rtu_top,bench_sustained_end_ns,2971.5
rtu_top,bench_sustained_start_ns,517.2
rtu_top,bench_transforms_per_cycle,1
rtu_top,cell_area_um2,5005.39
rtu_top,core_area_um2,39336.8
rtu_top,die_area_um2,87359.3
rtu_top,excepted_endpoints,712
rtu_top,exceptions,18
rtu_top,hold_slack_ns,0.014172
rtu_top,max_delays_ns,10.909
rtu_top,period_ns,0.909
rtu_top,power_mw,151.172
rtu_top,setup_slack_ns,0.027522
rtu_top,synth_cells,20936
rtu_top,timed_endpoints,39842
rtu_top,wire_length_um,1.03719e+06
rtu_top_1200,bench_bist_cycles,1286
rtu_top_1200,bench_cycles,4116
rtu_top_1200,bench_latency_cycles,14
rtu_top_1200,bench_sustained_end_ns,2727.2
rtu_top_1200,bench_sustained_start_ns,478.1
rtu_top_1200,bench_transforms_per_cycle,1
rtu_top_1200,cell_area_um2,5021.42
rtu_top_1200,core_area_um2,39336.8
rtu_top_1200,die_area_um2,87359.3
rtu_top_1200,excepted_endpoints,712
rtu_top_1200,exceptions,18
rtu_top_1200,hold_slack_ns,0.014863
rtu_top_1200,max_delays_ns,10.833
rtu_top_1200,period_ns,0.833
rtu_top_1200,power_mw,165.298
rtu_top_1200,setup_slack_ns,0.019141
rtu_top_1200,synth_cells,20858
rtu_top_1200,timed_endpoints,39876
rtu_top_1200,wire_length_um,1.05826e+06
rtu_top_1200_eco3,bench_bist_cycles,1286
rtu_top_1200_eco3,bench_cycles,4116
rtu_top_1200_eco3,bench_latency_cycles,14
rtu_top_1200_eco3,bench_sustained_end_ns,2727.2
rtu_top_1200_eco3,bench_sustained_start_ns,478.1
rtu_top_1200_eco3,bench_transforms_per_cycle,1
rtu_top_1200_eco3,cell_area_um2,5025.29
rtu_top_1200_eco3,core_area_um2,39336.8
rtu_top_1200_eco3,die_area_um2,87359.3
rtu_top_1200_eco3,excepted_endpoints,712
rtu_top_1200_eco3,exceptions,18
rtu_top_1200_eco3,hold_slack_ns,0.014863
rtu_top_1200_eco3,max_delays_ns,10.833
rtu_top_1200_eco3,period_ns,0.833
rtu_top_1200_eco3,power_mw,165.298
rtu_top_1200_eco3,setup_slack_ns,0.019159
rtu_top_1200_eco3,synth_cells,20895
rtu_top_1200_eco3,timed_endpoints,39888
rtu_top_1200_eco3,wire_length_um,1.05929e+06
rtu_top_eco1,bench_bist_cycles,1286
rtu_top_eco1,bench_cycles,4057
rtu_top_eco1,bench_latency_cycles,14
rtu_top_eco1,bench_sustained_end_ns,2971.5
rtu_top_eco1,bench_sustained_start_ns,517.2
rtu_top_eco1,bench_transforms_per_cycle,1
rtu_top_eco1,cell_area_um2,5005.39
rtu_top_eco1,core_area_um2,39336.8
rtu_top_eco1,die_area_um2,87359.3
rtu_top_eco1,excepted_endpoints,712
rtu_top_eco1,exceptions,18
rtu_top_eco1,hold_slack_ns,0.014172
rtu_top_eco1,max_delays_ns,10.909
rtu_top_eco1,period_ns,0.909
rtu_top_eco1,power_mw,151.714
rtu_top_eco1,setup_slack_ns,0.027522
rtu_top_eco1,synth_cells,20936
rtu_top_eco1,timed_endpoints,39842
rtu_top_eco1,wire_length_um,1.03719e+06
rtu_top_eco2,bench_bist_cycles,1286
rtu_top_eco2,bench_cycles,4057
rtu_top_eco2,bench_latency_cycles,14
rtu_top_eco2,bench_sustained_end_ns,2971.5
rtu_top_eco2,bench_sustained_start_ns,517.2
rtu_top_eco2,bench_transforms_per_cycle,1
rtu_top_eco2,cell_area_um2,5006.82
rtu_top_eco2,core_area_um2,39336.8
rtu_top_eco2,die_area_um2,87359.3
rtu_top_eco2,excepted_endpoints,712
rtu_top_eco2,exceptions,18
rtu_top_eco2,hold_slack_ns,0.012408
rtu_top_eco2,max_delays_ns,10.909
rtu_top_eco2,period_ns,0.909
rtu_top_eco2,power_mw,151.712
rtu_top_eco2,setup_slack_ns,0.027596
rtu_top_eco2,synth_cells,20943
rtu_top_eco2,timed_endpoints,39846
rtu_top_eco2,wire_length_um,1.03787e+06
rtu_top_eco3,bench_bist_cycles,1286
rtu_top_eco3,bench_cycles,4057
rtu_top_eco3,bench_latency_cycles,14
rtu_top_eco3,bench_sustained_end_ns,2971.5
rtu_top_eco3,bench_sustained_start_ns,517.2
rtu_top_eco3,bench_transforms_per_cycle,1
rtu_top_eco3,cell_area_um2,5010.3
rtu_top_eco3,core_area_um2,39336.8
rtu_top_eco3,die_area_um2,87359.3
rtu_top_eco3,excepted_endpoints,712
rtu_top_eco3,exceptions,18
rtu_top_eco3,hold_slack_ns,0.012404
rtu_top_eco3,max_delays_ns,10.909
rtu_top_eco3,period_ns,0.909
rtu_top_eco3,power_mw,151.71
rtu_top_eco3,setup_slack_ns,0.027655
rtu_top_eco3,synth_cells,20889
rtu_top_eco3,timed_endpoints,39858
rtu_top_eco3,wire_length_um,1.03903e+06
