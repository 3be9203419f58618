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
minke_vxu,cell_area_um2,9733.19
minke_vxu,core_area_um2,42450.3
minke_vxu,die_area_um2,44312.4
minke_vxu,excepted_endpoints,580
minke_vxu,exceptions,6
minke_vxu,hold_slack_ns,0.002869
minke_vxu,max_delays_ns,1
minke_vxu,period_ns,1
minke_vxu,power_mw,90.4929
minke_vxu,setup_slack_ns,0.002776
minke_vxu,synth_cells,59476
minke_vxu,timed_endpoints,45638
minke_vxu,wire_length_um,1.03669e+06
