name,figure,value
skt_lane,bench_cycles,82341
skt_lane,bench_dropped_samples,0
skt_lane,bench_noise_kurtosis_flags,1
skt_lane,bench_noise_kurtosis_judged,4096
skt_lane,bench_parked_cycles,4096
skt_lane,bench_transfer_cycles_window,18
skt_lane,bench_transform_cycles,127
skt_lane,cell_area_um2,15861.8
skt_lane,core_area_um2,27939.7
skt_lane,die_area_um2,28780.8
skt_lane,excepted_endpoints,332
skt_lane,exceptions,11
skt_lane,hold_slack_ns,0.007658
skt_lane,max_delays_ns,1.58
skt_lane,period_ns,0.68
skt_lane,power_mw,80.8065
skt_lane,setup_slack_ns,0.024073
skt_lane,synth_cells,95257
skt_lane,timed_endpoints,87187
skt_lane,wire_length_um,394897
