name,figure,value
attn_part,bench_busy_end_ns,13442
attn_part,bench_busy_start_ns,4349
attn_part,bench_idle_end_ns,18427
attn_part,bench_idle_start_ns,17540
attn_part,bench_tile_cycles,4096
attn_part,cell_area_um2,19319
attn_part,core_area_um2,52762.7
attn_part,die_area_um2,53760.8
attn_part,excepted_endpoints,0
attn_part,exceptions,2
attn_part,hold_slack_ns,0.006351
attn_part,period_ns,0.7407
attn_part,power_mw,146.11
attn_part,setup_slack_ns,0.013523
attn_part,synth_cells,102911
attn_part,timed_endpoints,112036
attn_part,wire_length_um,1.15279e+06
berwick_attn,bench_busy_end_ns,13442
berwick_attn,bench_busy_start_ns,4349
berwick_attn,bench_idle_end_ns,18427
berwick_attn,bench_idle_start_ns,17540
berwick_attn,bench_tile_cycles,4096
berwick_attn,cell_area_um2,7477.47
berwick_attn,core_area_um2,35027
berwick_attn,die_area_um2,263455
berwick_attn,excepted_endpoints,492
berwick_attn,exceptions,8
berwick_attn,hold_slack_ns,0.003603
berwick_attn,max_delays_ns,0.7407
berwick_attn,period_ns,0.7407
berwick_attn,power_mw,596.71
berwick_attn,setup_slack_ns,0.011142
berwick_attn,synth_cells,37042
berwick_attn,timed_endpoints,57136
berwick_attn,wire_length_um,731108
