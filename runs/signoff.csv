name,figure,value
erinome_mxs,bench_cycles,2731
erinome_mxs,bench_downstream_flits_per_cycle,1
erinome_mxs,bench_link_round_trip_cycles,121
erinome_mxs,bench_read_stream_flits_per_cycle,1
erinome_mxs,bench_request_latency_cycles,8
erinome_mxs,bench_response_latency_cycles,10
erinome_mxs,bench_uplink_flits_per_cycle,2
erinome_mxs,bench_write_stream_flits_per_cycle,0.501
erinome_mxs,cell_area_um2,22327.2
erinome_mxs,core_area_um2,171032
erinome_mxs,die_area_um2,229375
erinome_mxs,excepted_endpoints,84
erinome_mxs,exceptions,8
erinome_mxs,hold_slack_ns,-0.017081
erinome_mxs,max_delays_ns,0.5
erinome_mxs,period_ns,0.6667
erinome_mxs,power_mw,50.2848
erinome_mxs,setup_slack_ns,-0.018552
erinome_mxs,synth_cells,71291
erinome_mxs,timed_endpoints,159306
erinome_mxs,wire_length_um,1.89313e+06
mxs_port,bench_cycles,2731
mxs_port,bench_downstream_flits_per_cycle,1
mxs_port,bench_link_round_trip_cycles,121
mxs_port,bench_read_stream_flits_per_cycle,1
mxs_port,bench_request_latency_cycles,8
mxs_port,bench_response_latency_cycles,10
mxs_port,bench_uplink_flits_per_cycle,2
mxs_port,bench_write_stream_flits_per_cycle,0.501
mxs_port,cell_area_um2,6885.17
mxs_port,core_area_um2,15877.9
mxs_port,die_area_um2,16042
mxs_port,excepted_endpoints,0
mxs_port,exceptions,2
mxs_port,hold_slack_ns,0.011614
mxs_port,period_ns,0.6667
mxs_port,power_mw,129.413
mxs_port,setup_slack_ns,0.007912
mxs_port,synth_cells,34852
mxs_port,timed_endpoints,36352
mxs_port,wire_length_um,383515
