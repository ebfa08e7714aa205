name,figure,value
monrovia,bench_block_gbps,135.74
monrovia,bench_collision_grants,96
monrovia,bench_cycles,4088
monrovia,bench_hotspot_max_latency,62
monrovia,bench_latency_max,13
monrovia,bench_stride_pitch128_rate,1
monrovia,bench_stride_pitch16_rate,1
monrovia,bench_stride_pitch256_rate,1
monrovia,bench_stride_pitch32_rate,1
monrovia,bench_stride_pitch512_rate,1
monrovia,bench_stride_pitch64_rate,1
monrovia,cell_area_um2,4312.78
monrovia,core_area_um2,252815
monrovia,die_area_um2,253989
monrovia,excepted_endpoints,510
monrovia,exceptions,28
monrovia,hold_slack_ns,0.003233
monrovia,max_delays_ns,12.786
monrovia,period_ns,0.943
monrovia,power_mw,214.425
monrovia,setup_slack_ns,-0.006353
monrovia,synth_cells,11438
monrovia,timed_endpoints,53346
monrovia,wire_length_um,3.03823e+06
monrovia_tile,bench_block_gbps,135.74
monrovia_tile,bench_collision_grants,96
monrovia_tile,bench_cycles,4088
monrovia_tile,bench_hotspot_max_latency,62
monrovia_tile,bench_latency_max,13
monrovia_tile,bench_stride_pitch128_rate,1
monrovia_tile,bench_stride_pitch16_rate,1
monrovia_tile,bench_stride_pitch256_rate,1
monrovia_tile,bench_stride_pitch32_rate,1
monrovia_tile,bench_stride_pitch512_rate,1
monrovia_tile,bench_stride_pitch64_rate,1
monrovia_tile,cell_area_um2,6464.03
monrovia_tile,core_area_um2,9893.87
monrovia_tile,die_area_um2,10435.3
monrovia_tile,excepted_endpoints,0
monrovia_tile,exceptions,2
monrovia_tile,hold_slack_ns,0.00209
monrovia_tile,period_ns,0.943
monrovia_tile,power_mw,14.6043
monrovia_tile,setup_slack_ns,0.003999
monrovia_tile,synth_cells,27570
monrovia_tile,timed_endpoints,39208
monrovia_tile,wire_length_um,247406
