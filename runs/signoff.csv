name,figure,value
dobby_txd,bench_all_miss_blocks_per_kcycle,615
dobby_txd,bench_bist_cycles,2670
dobby_txd,bench_conflict_texels_per_kcycle,4000
dobby_txd,bench_decoders,3
dobby_txd,bench_fill_blocks_per_kcycle,759
dobby_txd,bench_hit_latency_cycles,7
dobby_txd,bench_hit_texels_per_kcycle,8000
dobby_txd,bench_power_from_ns,58
dobby_txd,bench_power_to_ns,6526
dobby_txd,cell_area_um2,10662.4
dobby_txd,core_area_um2,31728.4
dobby_txd,die_area_um2,33319.4
dobby_txd,excepted_endpoints,25486
dobby_txd,exceptions,43
dobby_txd,fill_rate_margin,9
dobby_txd,hold_slack_ns,0.001477
dobby_txd,max_delays_ns,4.938
dobby_txd,period_ns,0.938
dobby_txd,power_mw,105.862
dobby_txd,setup_slack_ns,0.006288
dobby_txd,synth_cells,61357
dobby_txd,timed_endpoints,140232
dobby_txd,wire_length_um,555807
dobby_txd-1_1,bench_all_miss_blocks_per_kcycle,615
dobby_txd-1_1,bench_bist_cycles,2671
dobby_txd-1_1,bench_conflict_texels_per_kcycle,4000
dobby_txd-1_1,bench_decoders,3
dobby_txd-1_1,bench_fill_blocks_per_kcycle,759
dobby_txd-1_1,bench_hit_latency_cycles,7
dobby_txd-1_1,bench_hit_texels_per_kcycle,8000
dobby_txd-1_1,bench_power_from_ns,58
dobby_txd-1_1,bench_power_to_ns,6526
dobby_txd-1_1,cell_area_um2,10739.8
dobby_txd-1_1,core_area_um2,31728.4
dobby_txd-1_1,die_area_um2,33319.4
dobby_txd-1_1,excepted_endpoints,25404
dobby_txd-1_1,exceptions,43
dobby_txd-1_1,fill_rate_margin,9
dobby_txd-1_1,hold_slack_ns,0.010084
dobby_txd-1_1,max_delays_ns,4.938
dobby_txd-1_1,period_ns,0.938
dobby_txd-1_1,power_mw,106.699
dobby_txd-1_1,setup_slack_ns,0.003755
dobby_txd-1_1,synth_cells,61730
dobby_txd-1_1,timed_endpoints,128034
dobby_txd-1_1,wire_length_um,609542
