name,figure,value
erinome_mxs,bench_cycles,2730
erinome_mxs,bench_downstream_flits_per_cycle,1
erinome_mxs,bench_equal_share_port_0,0.222
erinome_mxs,bench_equal_share_port_1,0.222
erinome_mxs,bench_equal_share_port_2,0.222
erinome_mxs,bench_equal_share_port_3,0.222
erinome_mxs,bench_equal_share_port_4,0.222
erinome_mxs,bench_equal_share_port_5,0.222
erinome_mxs,bench_equal_share_port_6,0.222
erinome_mxs,bench_equal_share_port_7,0.222
erinome_mxs,bench_equal_share_switch,0.222
erinome_mxs,bench_equal_uplink_flits_per_cycle,2
erinome_mxs,bench_heavy_share_port_0,0.234
erinome_mxs,bench_heavy_share_port_1,0.234
erinome_mxs,bench_heavy_share_port_2,0.234
erinome_mxs,bench_heavy_share_port_3,0.234
erinome_mxs,bench_heavy_share_port_4,0.234
erinome_mxs,bench_heavy_share_port_5,0.234
erinome_mxs,bench_heavy_share_port_6,0.234
erinome_mxs,bench_heavy_share_port_7,0.234
erinome_mxs,bench_heavy_share_switch,0.125
erinome_mxs,bench_heavy_uplink_flits_per_cycle,2
erinome_mxs,bench_link_round_trip_cycles,121
erinome_mxs,bench_mixed_share_port_0,0.151
erinome_mxs,bench_mixed_share_port_1,0.302
erinome_mxs,bench_mixed_share_port_2,0.038
erinome_mxs,bench_mixed_share_port_3,0.302
erinome_mxs,bench_mixed_share_port_4,0.415
erinome_mxs,bench_mixed_share_port_5,0.038
erinome_mxs,bench_mixed_share_port_6,0.528
erinome_mxs,bench_mixed_share_port_7,0.075
erinome_mxs,bench_mixed_share_switch,0.151
erinome_mxs,bench_mixed_uplink_flits_per_cycle,2
erinome_mxs,bench_read_stream_flits_per_cycle,1
erinome_mxs,bench_request_latency_cycles,8
erinome_mxs,bench_response_latency_cycles,10
erinome_mxs,bench_unequal_share_port_0,0.053
erinome_mxs,bench_unequal_share_port_1,0.105
erinome_mxs,bench_unequal_share_port_2,0.158
erinome_mxs,bench_unequal_share_port_3,0.21
erinome_mxs,bench_unequal_share_port_4,0.263
erinome_mxs,bench_unequal_share_port_5,0.316
erinome_mxs,bench_unequal_share_port_6,0.368
erinome_mxs,bench_unequal_share_port_7,0.421
erinome_mxs,bench_unequal_share_switch,0.105
erinome_mxs,bench_unequal_uplink_flits_per_cycle,2
erinome_mxs,bench_uplink_flits_per_cycle,2
erinome_mxs,bench_write_stream_flits_per_cycle,0.501
erinome_mxs,cell_area_um2,22962.3
erinome_mxs,core_area_um2,228376
erinome_mxs,die_area_um2,229375
erinome_mxs,excepted_endpoints,84
erinome_mxs,exceptions,8
erinome_mxs,hold_slack_ns,0.004893
erinome_mxs,max_delays_ns,0.5
erinome_mxs,period_ns,0.6667
erinome_mxs,power_mw,1087.74
erinome_mxs,setup_slack_ns,0.007722
erinome_mxs,synth_cells,74731
erinome_mxs,timed_endpoints,159766
erinome_mxs,wire_length_um,1.87532e+06
mxs_port,bench_cycles,2730
mxs_port,bench_downstream_flits_per_cycle,1
mxs_port,bench_equal_share_port_0,0.222
mxs_port,bench_equal_share_port_1,0.222
mxs_port,bench_equal_share_port_2,0.222
mxs_port,bench_equal_share_port_3,0.222
mxs_port,bench_equal_share_port_4,0.222
mxs_port,bench_equal_share_port_5,0.222
mxs_port,bench_equal_share_port_6,0.222
mxs_port,bench_equal_share_port_7,0.222
mxs_port,bench_equal_share_switch,0.222
mxs_port,bench_equal_uplink_flits_per_cycle,2
mxs_port,bench_heavy_share_port_0,0.234
mxs_port,bench_heavy_share_port_1,0.234
mxs_port,bench_heavy_share_port_2,0.234
mxs_port,bench_heavy_share_port_3,0.234
mxs_port,bench_heavy_share_port_4,0.234
mxs_port,bench_heavy_share_port_5,0.234
mxs_port,bench_heavy_share_port_6,0.234
mxs_port,bench_heavy_share_port_7,0.234
mxs_port,bench_heavy_share_switch,0.125
mxs_port,bench_heavy_uplink_flits_per_cycle,2
mxs_port,bench_link_round_trip_cycles,121
mxs_port,bench_mixed_share_port_0,0.151
mxs_port,bench_mixed_share_port_1,0.302
mxs_port,bench_mixed_share_port_2,0.038
mxs_port,bench_mixed_share_port_3,0.302
mxs_port,bench_mixed_share_port_4,0.415
mxs_port,bench_mixed_share_port_5,0.038
mxs_port,bench_mixed_share_port_6,0.528
mxs_port,bench_mixed_share_port_7,0.075
mxs_port,bench_mixed_share_switch,0.151
mxs_port,bench_mixed_uplink_flits_per_cycle,2
mxs_port,bench_read_stream_flits_per_cycle,1
mxs_port,bench_request_latency_cycles,8
mxs_port,bench_response_latency_cycles,10
mxs_port,bench_unequal_share_port_0,0.053
mxs_port,bench_unequal_share_port_1,0.105
mxs_port,bench_unequal_share_port_2,0.158
mxs_port,bench_unequal_share_port_3,0.21
mxs_port,bench_unequal_share_port_4,0.263
mxs_port,bench_unequal_share_port_5,0.316
mxs_port,bench_unequal_share_port_6,0.368
mxs_port,bench_unequal_share_port_7,0.421
mxs_port,bench_unequal_share_switch,0.105
mxs_port,bench_unequal_uplink_flits_per_cycle,2
mxs_port,bench_uplink_flits_per_cycle,2
mxs_port,bench_write_stream_flits_per_cycle,0.501
mxs_port,cell_area_um2,6885.17
mxs_port,core_area_um2,15877.9
mxs_port,die_area_um2,16042
mxs_port,excepted_endpoints,0
mxs_port,exceptions,2
mxs_port,hold_slack_ns,0.011614
mxs_port,period_ns,0.6667
mxs_port,power_mw,129.42
mxs_port,setup_slack_ns,0.007912
mxs_port,synth_cells,34852
mxs_port,timed_endpoints,36352
mxs_port,wire_length_um,383515
