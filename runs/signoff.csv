name,figure,value
bps_tile,bench_latency_cycles,9
bps_tile,cell_area_um2,1949.71
bps_tile,core_area_um2,3268.63
bps_tile,die_area_um2,3569.45
bps_tile,excepted_endpoints,0
bps_tile,exceptions,2
bps_tile,hold_slack_ns,0.007936
bps_tile,period_ns,0.943
bps_tile,power_mw,10.4601
bps_tile,setup_slack_ns,0.008153
bps_tile,synth_cells,11890
bps_tile,timed_endpoints,9034
bps_tile,wire_length_um,68881.2
bps_tile_1200,bench_latency_cycles,9
bps_tile_1200,cell_area_um2,2046.54
bps_tile_1200,core_area_um2,3268.63
bps_tile_1200,die_area_um2,3569.45
bps_tile_1200,excepted_endpoints,0
bps_tile_1200,exceptions,2
bps_tile_1200,hold_slack_ns,0.007147
bps_tile_1200,period_ns,0.833
bps_tile_1200,power_mw,12.1942
bps_tile_1200,setup_slack_ns,0.011201
bps_tile_1200,synth_cells,12548
bps_tile_1200,timed_endpoints,9034
bps_tile_1200,wire_length_um,70478
sagitta_bps,bench_latency_cycles,28
sagitta_bps,bench_symbols_per_cycle,8
sagitta_bps,cell_area_um2,1401.6
sagitta_bps,core_area_um2,76822.8
sagitta_bps,die_area_um2,78594.6
sagitta_bps,excepted_endpoints,448
sagitta_bps,exceptions,18
sagitta_bps,hold_slack_ns,0.01546
sagitta_bps,max_delays_ns,0.943
sagitta_bps,period_ns,0.943
sagitta_bps,power_mw,172.685
sagitta_bps,setup_slack_ns,0.012477
sagitta_bps,synth_cells,8423
sagitta_bps,timed_endpoints,21472
sagitta_bps,wire_length_um,107045
sagitta_bps_1200,bench_latency_cycles,28
sagitta_bps_1200,bench_symbols_per_cycle,8
sagitta_bps_1200,cell_area_um2,1436.92
sagitta_bps_1200,core_area_um2,76822.8
sagitta_bps_1200,die_area_um2,78594.6
sagitta_bps_1200,excepted_endpoints,448
sagitta_bps_1200,exceptions,18
sagitta_bps_1200,hold_slack_ns,0.015068
sagitta_bps_1200,max_delays_ns,0.833
sagitta_bps_1200,period_ns,0.833
sagitta_bps_1200,power_mw,201.34
sagitta_bps_1200,setup_slack_ns,0.013933
sagitta_bps_1200,synth_cells,8700
sagitta_bps_1200,timed_endpoints,21472
sagitta_bps_1200,wire_length_um,107855
sagitta_bps_eco1,bench_latency_cycles,28
sagitta_bps_eco1,bench_symbols_per_cycle,8
sagitta_bps_eco1,cell_area_um2,1450.67
sagitta_bps_eco1,core_area_um2,76822.8
sagitta_bps_eco1,die_area_um2,78594.6
sagitta_bps_eco1,excepted_endpoints,440
sagitta_bps_eco1,exceptions,18
sagitta_bps_eco1,hold_slack_ns,0.018341
sagitta_bps_eco1,max_delays_ns,0.943
sagitta_bps_eco1,period_ns,0.943
sagitta_bps_eco1,power_mw,172.933
sagitta_bps_eco1,setup_slack_ns,0.027151
sagitta_bps_eco1,synth_cells,8417
sagitta_bps_eco1,timed_endpoints,21446
sagitta_bps_eco1,wire_length_um,107069
sagitta_bps_eco2,bench_latency_cycles,28
sagitta_bps_eco2,bench_symbols_per_cycle,8
sagitta_bps_eco2,cell_area_um2,1413.27
sagitta_bps_eco2,core_area_um2,76822.8
sagitta_bps_eco2,die_area_um2,78594.6
sagitta_bps_eco2,excepted_endpoints,440
sagitta_bps_eco2,exceptions,18
sagitta_bps_eco2,hold_slack_ns,0.016365
sagitta_bps_eco2,max_delays_ns,0.943
sagitta_bps_eco2,period_ns,0.943
sagitta_bps_eco2,power_mw,173.061
sagitta_bps_eco2,setup_slack_ns,0.025817
sagitta_bps_eco2,synth_cells,8441
sagitta_bps_eco2,timed_endpoints,21446
sagitta_bps_eco2,wire_length_um,103390
