name,figure,value
rdp_channel,bench_cycles,5293
rdp_channel,bench_latency_cycles,8
rdp_channel,bench_read_gbps,307.2
rdp_channel,cell_area_um2,4160.3
rdp_channel,core_area_um2,11594
rdp_channel,die_area_um2,11833.4
rdp_channel,excepted_endpoints,0
rdp_channel,exceptions,2
rdp_channel,hold_slack_ns,0.008463
rdp_channel,period_ns,0.833
rdp_channel,power_mw,44.1517
rdp_channel,setup_slack_ns,0.034006
rdp_channel,synth_cells,21842
rdp_channel,timed_endpoints,25992
rdp_channel,wire_length_um,192941
