name,figure,value
pseq,bench_column_rate_pct,100
pseq,bench_cycles,194
pseq,bench_idle_end_ns,2317
pseq,bench_idle_start_ns,2058
pseq,bench_load_end_ns,3181
pseq,bench_load_start_ns,3032
