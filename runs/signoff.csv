name,figure,value
shannon_gbx,bench_cycles,6889
shannon_gbx,bench_read_latency_cycles,8
shannon_gbx,bench_replay_loop_cycles,8
shannon_gbx,bench_throughput_gbps,128
shannon_gbx,cell_area_um2,9263.46
shannon_gbx,core_area_um2,24687.3
shannon_gbx,die_area_um2,26685.3
shannon_gbx,excepted_endpoints,1174
shannon_gbx,exceptions,10
shannon_gbx,hold_slack_ns,0.005122
shannon_gbx,max_delays_ns,2
shannon_gbx,period_ns,1
shannon_gbx,power_mw,54.9074
shannon_gbx,setup_slack_ns,0.037933
shannon_gbx,synth_cells,45182
shannon_gbx,timed_endpoints,63101
shannon_gbx,wire_length_um,332347
