name,figure,value
coal_tile,bench_batches_per_cycle,1
coal_tile,bench_latency_cycles,10
coal_tile,bench_window_end_ns,1429.5
coal_tile,bench_window_start_ns,96
coal_tile,bench_words_per_batch,1.835
coal_tile,cell_area_um2,6351.15
coal_tile,core_area_um2,10730.9
coal_tile,die_area_um2,10777.5
coal_tile,excepted_endpoints,0
coal_tile,exceptions,2
coal_tile,hold_slack_ns,0.005014
coal_tile,period_ns,0.889
coal_tile,power_mw,32.9248
coal_tile,setup_slack_ns,0.006267
coal_tile,synth_cells,39755
coal_tile,timed_endpoints,26836
coal_tile,wire_length_um,294715
