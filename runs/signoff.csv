name,figure,value
kittiwake_trq,bench_activity_end_ns,4782
kittiwake_trq,bench_activity_start_ns,593
kittiwake_trq,bench_cycles,4083
kittiwake_trq,bench_hit_latency_cycles,4
kittiwake_trq,bench_throughput_per_kcycle,1000
kittiwake_trq,cell_area_um2,7688.47
kittiwake_trq,core_area_um2,30064.4
kittiwake_trq,die_area_um2,30157.5
kittiwake_trq,excepted_endpoints,0
kittiwake_trq,exceptions,2
kittiwake_trq,hold_slack_ns,0.007785
kittiwake_trq,period_ns,1.176
kittiwake_trq,power_mw,40.8424
kittiwake_trq,setup_slack_ns,0.010199
kittiwake_trq,synth_cells,45012
kittiwake_trq,timed_endpoints,40212
kittiwake_trq,wire_length_um,480039
