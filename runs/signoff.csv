name,figure,value
tmem,bench_access_rate,4
tmem,bench_load_latency,7
tmem,bench_max_head_wait,3
tmem,bench_max_load_latency,7
tmem,bench_min_load_latency,7
tmem,bench_order_rate,2
tmem,bench_window_end_ns,2332
tmem,bench_window_start_ns,108
tmem,cell_area_um2,5630.04
tmem,core_area_um2,100683
tmem,die_area_um2,102143
tmem,die_aspect,2
tmem,excepted_endpoints,0
tmem,exceptions,2
tmem,hold_slack_ns,0.008778
tmem,load_latency_spread,0
tmem,period_ns,1.111
tmem,power_mw,279.126
tmem,setup_slack_ns,0.005183
tmem,synth_cells,29176
tmem,timed_endpoints,26529
tmem,wire_length_um,995196
tmem_bank,bench_access_rate,4
tmem_bank,bench_load_latency,7
tmem_bank,bench_max_head_wait,3
tmem_bank,bench_max_load_latency,7
tmem_bank,bench_min_load_latency,7
tmem_bank,bench_order_rate,2
tmem_bank,bench_window_end_ns,2332
tmem_bank,bench_window_start_ns,108
tmem_bank,cell_area_um2,1526.07
tmem_bank,core_area_um2,4620.99
tmem_bank,die_area_um2,5102.71
tmem_bank,excepted_endpoints,0
tmem_bank,exceptions,2
tmem_bank,hold_slack_ns,0.013491
tmem_bank,period_ns,1.111
tmem_bank,power_mw,31.5585
tmem_bank,setup_slack_ns,0.083717
tmem_bank,synth_cells,11603
tmem_bank,timed_endpoints,5343
tmem_bank,wire_length_um,57974.8
