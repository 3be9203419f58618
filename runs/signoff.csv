name,figure,value
minke_vxu,bench_cycles,579
minke_vxu,bench_full_end_ns,494.5
minke_vxu,bench_full_start_ns,194.5
minke_vxu,bench_gather_latency_cycles,6
minke_vxu,bench_gathers_per_cycle,0.5
minke_vxu,bench_idle_end_ns,574.5
minke_vxu,bench_idle_start_ns,526.5
minke_vxu,bench_ops_per_cycle,1
minke_vxu,bench_scan_latency_cycles,6
minke_vxu,cell_area_um2,9864.14
minke_vxu,core_area_um2,42450.3
minke_vxu,die_area_um2,44312.4
minke_vxu,excepted_endpoints,524
minke_vxu,exceptions,6
minke_vxu,hold_slack_ns,0.006229
minke_vxu,max_delays_ns,1
minke_vxu,period_ns,1
minke_vxu,power_mw,90.3927
minke_vxu,setup_slack_ns,0.010922
minke_vxu,synth_cells,59110
minke_vxu,timed_endpoints,45370
minke_vxu,wire_length_um,1.02245e+06
