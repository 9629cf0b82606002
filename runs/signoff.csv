name,figure,value
kittiwake_trq,bench_activity_end_ns,4782
kittiwake_trq,bench_activity_start_ns,593
kittiwake_trq,bench_cycles,4083
kittiwake_trq,bench_hit_latency_cycles,4
kittiwake_trq,bench_throughput_per_kcycle,1000
kittiwake_trq,cell_area_um2,7830.23
kittiwake_trq,core_area_um2,30064.4
kittiwake_trq,die_area_um2,30157.5
kittiwake_trq,excepted_endpoints,0
kittiwake_trq,exceptions,2
kittiwake_trq,hold_slack_ns,0.006029
kittiwake_trq,period_ns,1.176
kittiwake_trq,power_mw,41.3914
kittiwake_trq,setup_slack_ns,0.040842
kittiwake_trq,synth_cells,45505
kittiwake_trq,timed_endpoints,40504
kittiwake_trq,wire_length_um,499288
