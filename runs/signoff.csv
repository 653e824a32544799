name,figure,value
cid_matcher,bench_burst_learn_mpps,506.2
cid_matcher,bench_burst_mpps,562.5
cid_matcher,bench_busy_learn_cycles,18
cid_matcher,bench_fill_first_fail,2307
cid_matcher,bench_latency_cycles,11
cid_matcher,bench_learn_share_pct,1.93
cid_matcher,bench_mpps,545.6
cid_matcher,cell_area_um2,9630.98
cid_matcher,core_area_um2,37324.8
cid_matcher,die_area_um2,37324.8
cid_matcher,excepted_endpoints,192
cid_matcher,exceptions,10
cid_matcher,hold_slack_ns,0.005645
cid_matcher,max_delays_ns,0.889
cid_matcher,period_ns,0.889
cid_matcher,power_mw,84.3696
cid_matcher,setup_slack_ns,0.023047
cid_matcher,synth_cells,50899
cid_matcher,timed_endpoints,39322
cid_matcher,wire_length_um,795555
cid_matcher_1200,bench_burst_learn_mpps,506.2
cid_matcher_1200,bench_burst_mpps,562.5
cid_matcher_1200,bench_busy_learn_cycles,18
cid_matcher_1200,bench_fill_first_fail,2307
cid_matcher_1200,bench_latency_cycles,11
cid_matcher_1200,bench_learn_share_pct,1.93
cid_matcher_1200,bench_mpps,545.6
cid_matcher_1200,cell_area_um2,10271.7
cid_matcher_1200,core_area_um2,37324.8
cid_matcher_1200,die_area_um2,37324.8
cid_matcher_1200,excepted_endpoints,192
cid_matcher_1200,exceptions,10
cid_matcher_1200,hold_slack_ns,0.008712
cid_matcher_1200,max_delays_ns,0.833
cid_matcher_1200,mpps_at_1200,581.973
cid_matcher_1200,period_ns,0.833
cid_matcher_1200,power_mw,91.051
cid_matcher_1200,setup_slack_ns,0.025606
cid_matcher_1200,synth_cells,52037
cid_matcher_1200,timed_endpoints,39526
cid_matcher_1200,wire_length_um,729998
cid_matcher_1200_a1,bench_burst_learn_mpps,506.2
cid_matcher_1200_a1,bench_burst_mpps,562.5
cid_matcher_1200_a1,bench_busy_learn_cycles,18
cid_matcher_1200_a1,bench_fill_first_fail,2307
cid_matcher_1200_a1,bench_latency_cycles,11
cid_matcher_1200_a1,bench_learn_share_pct,1.93
cid_matcher_1200_a1,bench_mpps,545.6
cid_matcher_1200_a1,cell_area_um2,10271.7
cid_matcher_1200_a1,core_area_um2,37324.8
cid_matcher_1200_a1,die_area_um2,37324.8
cid_matcher_1200_a1,excepted_endpoints,192
cid_matcher_1200_a1,exceptions,10
cid_matcher_1200_a1,hold_slack_ns,0.008811
cid_matcher_1200_a1,max_delays_ns,0.833
cid_matcher_1200_a1,mpps_at_1200,581.973
cid_matcher_1200_a1,period_ns,0.833
cid_matcher_1200_a1,power_mw,91.0332
cid_matcher_1200_a1,setup_slack_ns,0.026141
cid_matcher_1200_a1,synth_cells,51693
cid_matcher_1200_a1,timed_endpoints,39538
cid_matcher_1200_a1,wire_length_um,733021
cid_matcher_1200_b0,bench_burst_learn_mpps,506.2
cid_matcher_1200_b0,bench_burst_mpps,562.5
cid_matcher_1200_b0,bench_busy_learn_cycles,18
cid_matcher_1200_b0,bench_fill_first_fail,2307
cid_matcher_1200_b0,bench_latency_cycles,11
cid_matcher_1200_b0,bench_learn_share_pct,1.93
cid_matcher_1200_b0,bench_mpps,545.6
cid_matcher_1200_b0,cell_area_um2,10364.1
cid_matcher_1200_b0,core_area_um2,37324.8
cid_matcher_1200_b0,die_area_um2,37324.8
cid_matcher_1200_b0,excepted_endpoints,192
cid_matcher_1200_b0,exceptions,10
cid_matcher_1200_b0,hold_slack_ns,0.00856
cid_matcher_1200_b0,max_delays_ns,0.833
cid_matcher_1200_b0,mpps_at_1200,581.973
cid_matcher_1200_b0,period_ns,0.833
cid_matcher_1200_b0,power_mw,72.8741
cid_matcher_1200_b0,setup_slack_ns,0.020247
cid_matcher_1200_b0,synth_cells,51829
cid_matcher_1200_b0,timed_endpoints,39562
cid_matcher_1200_b0,wire_length_um,730134
cid_matcher_8k,bench_burst_learn_mpps,482.1
cid_matcher_8k,bench_burst_mpps,562.5
cid_matcher_8k,bench_busy_learn_cycles,19
cid_matcher_8k,bench_fill_first_fail,6043
cid_matcher_8k,bench_flow_learn_mpps,554
cid_matcher_8k,bench_latency_cycles,11
cid_matcher_8k,bench_learn_share_pct,2.34
cid_matcher_8k,bench_mpps,535.2
cid_matcher_8k,cell_area_um2,10421.1
cid_matcher_8k,core_area_um2,59256.9
cid_matcher_8k,die_area_um2,59256.9
cid_matcher_8k,excepted_endpoints,192
cid_matcher_8k,exceptions,10
cid_matcher_8k,hold_slack_ns,0.009151
cid_matcher_8k,max_delays_ns,0.833
cid_matcher_8k,mpps_at_1200,570.88
cid_matcher_8k,period_ns,0.833
cid_matcher_8k,power_mw,112.143
cid_matcher_8k,setup_slack_ns,0.025787
cid_matcher_8k,synth_cells,50882
cid_matcher_8k,timed_endpoints,35946
cid_matcher_8k,wire_length_um,873350
cid_matcher_b0,b0_disturbed_pct,0.0332885
cid_matcher_b0,bench_burst_learn_mpps,506.2
cid_matcher_b0,bench_burst_mpps,562.5
cid_matcher_b0,bench_busy_learn_cycles,18
cid_matcher_b0,bench_fill_first_fail,2307
cid_matcher_b0,bench_latency_cycles,11
cid_matcher_b0,bench_learn_share_pct,1.93
cid_matcher_b0,bench_mpps,545.6
cid_matcher_b0,cell_area_um2,9633.05
cid_matcher_b0,core_area_um2,37324.8
cid_matcher_b0,die_area_um2,37324.8
cid_matcher_b0,excepted_endpoints,192
cid_matcher_b0,exceptions,10
cid_matcher_b0,hold_slack_ns,0.002257
cid_matcher_b0,max_delays_ns,0.889
cid_matcher_b0,period_ns,0.889
cid_matcher_b0,power_mw,84.3712
cid_matcher_b0,setup_slack_ns,0.02284
cid_matcher_b0,synth_cells,50899
cid_matcher_b0,timed_endpoints,39322
cid_matcher_b0,wire_length_um,795607
