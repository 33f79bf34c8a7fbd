name,figure,value
ctx_cache,bench_access_rate_per_kcycle,1000
ctx_cache,bench_hit_latency_cycles,5
ctx_cache,bench_packet_rate_per_kcycle,363
ctx_cache,cell_area_um2,14712.2
ctx_cache,core_area_um2,48310.8
ctx_cache,die_area_um2,51656.1
ctx_cache,excepted_endpoints,6672
ctx_cache,exceptions,22
ctx_cache,hold_slack_ns,0.002585
ctx_cache,max_delays_ns,11.12
ctx_cache,period_ns,1.12
ctx_cache,power_mw,113.118
ctx_cache,setup_slack_ns,0.010588
ctx_cache,synth_cells,83683
ctx_cache,timed_endpoints,67122
ctx_cache,wire_length_um,959238
