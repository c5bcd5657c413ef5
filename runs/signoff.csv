name,figure,value
channel_group,bench_publish_gbps,200.001
channel_group,bench_release_latency_cycles,13
channel_group,bench_skew_publish_gbps,200.001
channel_group,cell_area_um2,4684.9
channel_group,core_area_um2,22254.9
channel_group,die_area_um2,23607.9
channel_group,excepted_endpoints,0
channel_group,exceptions,2
channel_group,hold_slack_ns,0.004688
channel_group,period_ns,1.2047
channel_group,power_mw,37.7703
channel_group,setup_slack_ns,0.00325
channel_group,synth_cells,28539
channel_group,timed_endpoints,22722
channel_group,wire_length_um,250900
