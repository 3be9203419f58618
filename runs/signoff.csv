name,figure,value
minke_vxu,bench_cycles,869
minke_vxu,bench_full_end_ns,784.5
minke_vxu,bench_full_start_ns,484.5
minke_vxu,bench_gather_latency_cycles,6
minke_vxu,bench_gathers_per_cycle,0.5
minke_vxu,bench_idle_end_ns,864.5
minke_vxu,bench_idle_start_ns,816.5
minke_vxu,bench_ops_per_cycle,1
minke_vxu,bench_scan_latency_cycles,6
minke_vxu,synth_cells,59476
