name,figure,value
skt_lane,bench_cycles,75227
skt_lane,bench_dropped_samples,0
skt_lane,bench_noise_kurtosis_flags,0
skt_lane,bench_noise_kurtosis_judged,4096
skt_lane,bench_parked_cycles,4096
skt_lane,bench_transfer_cycles_window,18
skt_lane,bench_transform_cycles,127
skt_lane,cell_area_um2,17076.5
skt_lane,core_area_um2,27924
skt_lane,die_area_um2,28765
skt_lane,excepted_endpoints,336
skt_lane,exceptions,11
skt_lane,hold_slack_ns,0.009388
skt_lane,max_delays_ns,1.58
skt_lane,period_ns,0.68
skt_lane,power_mw,74.0979
skt_lane,setup_slack_ns,0.017837
skt_lane,synth_cells,100038
skt_lane,timed_endpoints,92567
skt_lane,wire_length_um,408982
skt_top,bench_cycles,75227
skt_top,bench_dropped_samples,0
skt_top,bench_noise_kurtosis_flags,0
skt_top,bench_noise_kurtosis_judged,4096
skt_top,bench_parked_cycles,4096
skt_top,bench_transfer_cycles_floor,16
skt_top,bench_transfer_cycles_limit,16
skt_top,bench_transfer_cycles_window,18
skt_top,bench_transform_cycles,127
skt_top,cell_area_um2,11660.7
skt_top,core_area_um2,322564
skt_top,die_area_um2,325371
skt_top,excepted_endpoints,176
skt_top,exceptions,11
skt_top,hold_slack_ns,0.012474
skt_top,max_delays_ns,1.36
skt_top,period_ns,0.68
skt_top,power_mw,656.135
skt_top,setup_slack_ns,0.001668
skt_top,synth_cells,51057
skt_top,timed_endpoints,56670
skt_top,wire_length_um,774264
