name,figure,value
cid_matcher,bench_fill_first_fail,2375
cid_matcher,bench_learn_share_pct,0.9
cid_matcher,bench_mpps,667.4
cid_matcher,cell_area_um2,8632.57
cid_matcher,core_area_um2,35801
cid_matcher,die_area_um2,35801
cid_matcher,excepted_endpoints,192
cid_matcher,exceptions,10
cid_matcher,hold_slack_ns,0.009459
cid_matcher,max_delays_ns,0.889
cid_matcher,period_ns,0.889
cid_matcher,power_mw,82.7014
cid_matcher,setup_slack_ns,0.011266
cid_matcher,synth_cells,46221
cid_matcher,timed_endpoints,36626
cid_matcher,wire_length_um,653488
