name,figure,value
ring_fetcher,bench_cycles,7475
ring_fetcher,bench_disp_dwords_per_cycle_x100,767
ring_fetcher,bench_one_queue_beat_pct,99
ring_fetcher,bench_one_queue_disp_dwords_per_cycle_x100,796
ring_fetcher,bench_read_beat_pct,100
ring_fetcher,cell_area_um2,13077.4
ring_fetcher,core_area_um2,40464.9
ring_fetcher,die_area_um2,42693.2
ring_fetcher,die_aspect,1.6
ring_fetcher,excepted_endpoints,260
ring_fetcher,exceptions,18
ring_fetcher,hold_slack_ns,0.00137
ring_fetcher,max_delays_ns,1.142
ring_fetcher,period_ns,1.142
ring_fetcher,power_mw,67.7207
ring_fetcher,setup_slack_ns,0.038868
ring_fetcher,synth_cells,75274
ring_fetcher,timed_endpoints,74380
ring_fetcher,wire_length_um,722314
ring_fetcher_eco,bench_cycles,7475
ring_fetcher_eco,bench_disp_dwords_per_cycle_x100,767
ring_fetcher_eco,bench_one_queue_beat_pct,99
ring_fetcher_eco,bench_one_queue_disp_dwords_per_cycle_x100,796
ring_fetcher_eco,bench_read_beat_pct,100
ring_fetcher_eco,cell_area_um2,13077.4
ring_fetcher_eco,core_area_um2,40464.9
ring_fetcher_eco,die_area_um2,42693.2
ring_fetcher_eco,die_aspect,1.6
ring_fetcher_eco,excepted_endpoints,260
ring_fetcher_eco,exceptions,18
ring_fetcher_eco,hold_slack_ns,0.001197
ring_fetcher_eco,max_delays_ns,1.142
ring_fetcher_eco,period_ns,1.142
ring_fetcher_eco,power_mw,68.1376
ring_fetcher_eco,setup_slack_ns,0.005348
ring_fetcher_eco,synth_cells,75274
ring_fetcher_eco,timed_endpoints,74380
ring_fetcher_eco,wire_length_um,722314
