name,figure,value
tmem_bank,bench_access_rate,4
tmem_bank,bench_load_latency,7
tmem_bank,bench_max_head_wait,3
tmem_bank,bench_max_load_latency,7
tmem_bank,bench_min_load_latency,7
tmem_bank,bench_order_rate,2
tmem_bank,bench_window_end_ns,2332
tmem_bank,bench_window_start_ns,108
tmem_bank,cell_area_um2,1522.87
tmem_bank,core_area_um2,4620.99
tmem_bank,die_area_um2,5102.71
tmem_bank,excepted_endpoints,0
tmem_bank,exceptions,2
tmem_bank,hold_slack_ns,0.015045
tmem_bank,period_ns,1.111
tmem_bank,power_mw,31.5531
tmem_bank,setup_slack_ns,0.090654
tmem_bank,synth_cells,11603
tmem_bank,timed_endpoints,5304
tmem_bank,wire_length_um,58056.1
