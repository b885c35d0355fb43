name,figure,value
rdp_channel,bench_cycles,5365
rdp_channel,bench_latency_cycles,8
rdp_channel,bench_read_gbps,307.2
rdp_channel,cell_area_um2,3920.18
rdp_channel,core_area_um2,11594
rdp_channel,die_area_um2,11833.4
rdp_channel,excepted_endpoints,0
rdp_channel,exceptions,2
rdp_channel,hold_slack_ns,0.007391
rdp_channel,period_ns,0.833
rdp_channel,power_mw,39.8892
rdp_channel,setup_slack_ns,0.01401
rdp_channel,synth_cells,18021
rdp_channel,timed_endpoints,27568
rdp_channel,wire_length_um,185266
rdp_top,bench_cycles,5365
rdp_top,bench_latency_cycles,8
rdp_top,bench_read_gbps,307.2
rdp_top,cell_area_um2,4031.14
rdp_top,core_area_um2,65395.7
rdp_top,die_area_um2,66618.8
rdp_top,excepted_endpoints,1212
rdp_top,exceptions,10
rdp_top,hold_slack_ns,0.009717
rdp_top,max_delays_ns,10.833
rdp_top,period_ns,0.833
rdp_top,power_mw,174.534
rdp_top,setup_slack_ns,0.03825
rdp_top,synth_cells,14435
rdp_top,timed_endpoints,33070
rdp_top,wire_length_um,336514
rdp_top-eco,bench_cycles,5377
rdp_top-eco,bench_latency_cycles,8
rdp_top-eco,bench_read_gbps,307.2
rdp_top-eco,cell_area_um2,4124
rdp_top-eco,core_area_um2,65395.7
rdp_top-eco,die_area_um2,66618.8
rdp_top-eco,excepted_endpoints,1112
rdp_top-eco,exceptions,10
rdp_top-eco,hold_slack_ns,0.006711
rdp_top-eco,max_delays_ns,10.833
rdp_top-eco,period_ns,0.833
rdp_top-eco,power_mw,195.621
rdp_top-eco,setup_slack_ns,0.027619
rdp_top-eco,synth_cells,16272
rdp_top-eco,timed_endpoints,32682
rdp_top-eco,wire_length_um,336711
