name,figure,value
rdp_channel,bench_cycles,5293
rdp_channel,bench_read_gbps,307.2
rdp_channel,cell_area_um2,4148.58
rdp_channel,core_area_um2,10920.1
rdp_channel,die_area_um2,11154.1
rdp_channel,excepted_endpoints,0
rdp_channel,exceptions,2
rdp_channel,hold_slack_ns,0.015849
rdp_channel,period_ns,0.833
rdp_channel,power_mw,44.1805
rdp_channel,setup_slack_ns,0.038912
rdp_channel,synth_cells,21842
rdp_channel,timed_endpoints,25992
rdp_channel,wire_length_um,191482
