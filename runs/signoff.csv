name,figure,value
channel_group,bench_publish_gbps,200.001
channel_group,bench_release_latency_cycles,13
channel_group,bench_skew_publish_gbps,200.001
channel_group,cell_area_um2,6714.85
channel_group,core_area_um2,27110.2
channel_group,die_area_um2,28578.4
channel_group,excepted_endpoints,0
channel_group,exceptions,2
channel_group,hold_slack_ns,0.005879
channel_group,period_ns,1.2047
channel_group,power_mw,43.0044
channel_group,setup_slack_ns,0.039376
channel_group,synth_cells,42293
channel_group,timed_endpoints,32662
channel_group,wire_length_um,326708
nabarlek_seq,bench_hot_publish_gbps,200.001
nabarlek_seq,bench_publish_gbps,200.001
nabarlek_seq,bench_release_latency_cycles,13
nabarlek_seq,bench_skew_publish_gbps,200.001
nabarlek_seq,cell_area_um2,10341.7
nabarlek_seq,core_area_um2,178821
nabarlek_seq,die_area_um2,182596
nabarlek_seq,excepted_endpoints,4131
nabarlek_seq,exceptions,17
nabarlek_seq,hold_slack_ns,0.004185
nabarlek_seq,max_delays_ns,1.2
nabarlek_seq,period_ns,1.2047
nabarlek_seq,power_mw,253.309
nabarlek_seq,setup_slack_ns,0.021217
nabarlek_seq,synth_cells,50434
nabarlek_seq,timed_endpoints,73292
nabarlek_seq,wire_length_um,813504
nabarlek_seq_eco1,bench_publish_gbps,200.001
nabarlek_seq_eco1,bench_release_latency_cycles,13
nabarlek_seq_eco1,bench_skew_publish_gbps,200.001
nabarlek_seq_eco1,cell_area_um2,10378.6
nabarlek_seq_eco1,core_area_um2,156682
nabarlek_seq_eco1,die_area_um2,160272
nabarlek_seq_eco1,excepted_endpoints,4134
nabarlek_seq_eco1,exceptions,17
nabarlek_seq_eco1,hold_slack_ns,0.001839
nabarlek_seq_eco1,max_delays_ns,1.2
nabarlek_seq_eco1,period_ns,1.2047
nabarlek_seq_eco1,power_mw,232.407
nabarlek_seq_eco1,setup_slack_ns,0.014837
nabarlek_seq_eco1,synth_cells,50609
nabarlek_seq_eco1,timed_endpoints,73353
nabarlek_seq_eco1,wire_length_um,813223
