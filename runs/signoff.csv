name,figure,value
coal_tile,bench_batches_per_cycle,1
coal_tile,bench_latency_cycles,10
coal_tile,bench_window_end_ns,1429.5
coal_tile,bench_window_start_ns,96
coal_tile,bench_words_per_batch,1.835
coal_tile,cell_area_um2,6161.55
coal_tile,core_area_um2,10544.3
coal_tile,die_area_um2,10590.9
coal_tile,excepted_endpoints,0
coal_tile,exceptions,2
coal_tile,hold_slack_ns,0.000656
coal_tile,period_ns,0.889
coal_tile,power_mw,31.2599
coal_tile,setup_slack_ns,0.009156
coal_tile,synth_cells,38423
coal_tile,timed_endpoints,26836
coal_tile,wire_length_um,275624
