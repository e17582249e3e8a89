name,figure,value
fbc_enc,bench_cache_hit_ar_cycles,6
fbc_enc,bench_cycles,8431
fbc_enc,bench_decode_gsps,38.33
fbc_enc,bench_encode_gsps,9.6
fbc_enc,bench_hit_ar_cycles,6
fbc_enc,bench_latency_coded_gsps,38.4
fbc_enc,bench_latency_coded_mean_beats,5
fbc_enc,bench_latency_coded_r_stall_cycles,0
fbc_enc,bench_latency_coded_sizes_gsps,37.52
fbc_enc,bench_latency_coded_sizes_mean_beats,5
fbc_enc,bench_latency_coded_sizes_r_stall_cycles,0
fbc_enc,bench_latency_raw_gsps,38.01
fbc_enc,bench_latency_raw_mean_beats,10
fbc_enc,bench_latency_raw_misses_gsps,38
fbc_enc,bench_latency_raw_misses_mean_beats,10
fbc_enc,bench_latency_raw_misses_r_stall_cycles,0
fbc_enc,bench_latency_raw_mixed_gsps,36.44
fbc_enc,bench_latency_raw_mixed_mean_beats,7.5
fbc_enc,bench_latency_raw_mixed_r_stall_cycles,0
fbc_enc,bench_latency_raw_r_stall_cycles,0
fbc_enc,bench_r_stall_cycles,0
fbc_enc,bench_raw_gsps,38.4
fbc_enc,bench_raw_mean_beats,10
fbc_enc,bench_raw_r_stall_cycles,0
fbc_enc,cell_area_um2,7267.04
fbc_enc,core_area_um2,13046
fbc_enc,die_area_um2,13046
fbc_enc,excepted_endpoints,0
fbc_enc,exceptions,1
fbc_enc,hold_slack_ns,0.012766
fbc_enc,period_ns,0.833
fbc_enc,power_mw,71.9646
fbc_enc,setup_slack_ns,0.075715
fbc_enc,synth_cells,36391
fbc_enc,timed_endpoints,59403
fbc_enc,wire_length_um,316953
fbc_slice,bench_cache_hit_ar_cycles,6
fbc_slice,bench_cycles,8431
fbc_slice,bench_decode_gsps,38.33
fbc_slice,bench_encode_gsps,9.6
fbc_slice,bench_hit_ar_cycles,6
fbc_slice,bench_latency_coded_gsps,38.4
fbc_slice,bench_latency_coded_mean_beats,5
fbc_slice,bench_latency_coded_r_stall_cycles,0
fbc_slice,bench_latency_coded_sizes_gsps,37.52
fbc_slice,bench_latency_coded_sizes_mean_beats,5
fbc_slice,bench_latency_coded_sizes_r_stall_cycles,0
fbc_slice,bench_latency_raw_gsps,38.01
fbc_slice,bench_latency_raw_mean_beats,10
fbc_slice,bench_latency_raw_misses_gsps,38
fbc_slice,bench_latency_raw_misses_mean_beats,10
fbc_slice,bench_latency_raw_misses_r_stall_cycles,0
fbc_slice,bench_latency_raw_mixed_gsps,36.44
fbc_slice,bench_latency_raw_mixed_mean_beats,7.5
fbc_slice,bench_latency_raw_mixed_r_stall_cycles,0
fbc_slice,bench_latency_raw_r_stall_cycles,0
fbc_slice,bench_r_stall_cycles,0
fbc_slice,bench_raw_gsps,38.4
fbc_slice,bench_raw_mean_beats,10
fbc_slice,bench_raw_r_stall_cycles,0
fbc_slice,cell_area_um2,6120
fbc_slice,core_area_um2,11439.1
fbc_slice,die_area_um2,11439.1
fbc_slice,excepted_endpoints,0
fbc_slice,exceptions,1
fbc_slice,hold_slack_ns,0.008144
fbc_slice,period_ns,0.833
fbc_slice,power_mw,73.5606
fbc_slice,setup_slack_ns,0.002449
fbc_slice,synth_cells,34285
fbc_slice,timed_endpoints,42322
fbc_slice,wire_length_um,243287
fbc_top,bench_cache_hit_ar_cycles,6
fbc_top,bench_cycles,8431
fbc_top,bench_decode_gsps,38.33
fbc_top,bench_encode_gsps,9.6
fbc_top,bench_hit_ar_cycles,6
fbc_top,bench_latency_coded_gsps,38.4
fbc_top,bench_latency_coded_mean_beats,5
fbc_top,bench_latency_coded_r_stall_cycles,0
fbc_top,bench_latency_coded_sizes_gsps,37.52
fbc_top,bench_latency_coded_sizes_mean_beats,5
fbc_top,bench_latency_coded_sizes_r_stall_cycles,0
fbc_top,bench_latency_raw_gsps,38.01
fbc_top,bench_latency_raw_mean_beats,10
fbc_top,bench_latency_raw_misses_gsps,38
fbc_top,bench_latency_raw_misses_mean_beats,10
fbc_top,bench_latency_raw_misses_r_stall_cycles,0
fbc_top,bench_latency_raw_mixed_gsps,36.44
fbc_top,bench_latency_raw_mixed_mean_beats,7.5
fbc_top,bench_latency_raw_mixed_r_stall_cycles,0
fbc_top,bench_latency_raw_r_stall_cycles,0
fbc_top,bench_r_stall_cycles,0
fbc_top,bench_raw_gsps,38.4
fbc_top,bench_raw_mean_beats,10
fbc_top,bench_raw_r_stall_cycles,0
fbc_top,cell_area_um2,14316.9
fbc_top,core_area_um2,94114.5
fbc_top,die_area_um2,94114.5
fbc_top,excepted_endpoints,47934
fbc_top,exceptions,15
fbc_top,hold_slack_ns,0.01003
fbc_top,max_delays_ns,15.833
fbc_top,period_ns,0.833
fbc_top,power_mw,407.81
fbc_top,setup_slack_ns,0.029704
fbc_top,synth_cells,66271
fbc_top,timed_endpoints,125769
fbc_top,wire_length_um,990221
