name,figure,value
pseq,bench_column_rate_pct,100
pseq,bench_cycles,194
pseq,bench_idle_end_ns,2317
pseq,bench_idle_start_ns,2058
pseq,bench_load_end_ns,3181
pseq,bench_load_start_ns,3032
pseq,cell_area_um2,9846.54
pseq,core_area_um2,51958.3
pseq,die_area_um2,54555
pseq,excepted_endpoints,3424
pseq,exceptions,26
pseq,hold_slack_ns,0.003101
pseq,max_delays_ns,12.176
pseq,period_ns,1.176
pseq,power_mw,43.4532
pseq,setup_slack_ns,0.014258
pseq,synth_cells,59809
pseq,timed_endpoints,73345
pseq,wire_length_um,918504
