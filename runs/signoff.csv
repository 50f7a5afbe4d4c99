name,figure,value
trg_tile,bench_cycles,4218
trg_tile,bench_latency_cycles,6
trg_tile,bench_virus_end_ns,2801
trg_tile,bench_virus_start_ns,131
trg_tile,bench_words_per_cycle,1
trg_tile,cell_area_um2,4629.06
trg_tile,core_area_um2,9088.82
trg_tile,die_area_um2,9305.31
trg_tile,excepted_endpoints,0
trg_tile,exceptions,2
trg_tile,hold_slack_ns,0.005945
trg_tile,period_ns,0.889
trg_tile,power_mw,14.4439
trg_tile,setup_slack_ns,0.050668
trg_tile,synth_cells,26080
trg_tile,timed_endpoints,23356
trg_tile,wire_length_um,260422
trg_top,bench_cycles,3437
trg_top,bench_virus_end_ns,1938.9
trg_top,bench_virus_start_ns,158.9
trg_top,bench_virus_words_per_cycle,8
trg_top,bench_words_per_cycle,8
trg_top,cell_area_um2,8109.8
trg_top,core_area_um2,123252
trg_top,die_area_um2,123970
trg_top,excepted_endpoints,1576
trg_top,exceptions,12
trg_top,hold_slack_ns,0.010155
trg_top,max_delays_ns,0.889
trg_top,period_ns,0.889
trg_top,power_mw,184.958
trg_top,setup_slack_ns,0.017372
trg_top,synth_cells,37342
trg_top,timed_endpoints,44889
trg_top,wire_length_um,497005
