name,figure,value
attn_part,bench_busy_end_ns,13442
attn_part,bench_busy_start_ns,4349
attn_part,bench_idle_end_ns,18427
attn_part,bench_idle_start_ns,17540
attn_part,bench_tile_cycles,4096
attn_part,cell_area_um2,20409.9
attn_part,core_area_um2,52762.7
attn_part,die_area_um2,53760.8
attn_part,excepted_endpoints,0
attn_part,exceptions,2
attn_part,hold_slack_ns,0.010735
attn_part,period_ns,0.7407
attn_part,power_mw,148.91
attn_part,setup_slack_ns,0.023766
attn_part,synth_cells,102765
attn_part,timed_endpoints,112036
attn_part,wire_length_um,1.05967e+06
