name,figure,value
dmu_tile,bench_ahb_reset_to_ready_cycles,4
dmu_tile,bench_core_reset_to_register_cycles,44
dmu_tile,bench_cycles,2905
dmu_tile,bench_enable_to_link_up_cycles,4
dmu_tile,bench_enable_to_ready_cycles,4
dmu_tile,bench_first_item_ready_edges,11
dmu_tile,bench_first_read_busy_latency_cycles,12
dmu_tile,bench_first_read_latency_cycles,11
dmu_tile,bench_link_read_latency_cycles,10
dmu_tile,bench_read_latency_cycles,11
dmu_tile,bench_remote_req_per_kcycle,984
dmu_tile,bench_req_per_kcycle,6000
dmu_tile,cell_area_um2,4186.91
dmu_tile,core_area_um2,12648.1
dmu_tile,die_area_um2,13146.8
dmu_tile,excepted_endpoints,0
dmu_tile,exceptions,4
dmu_tile,hold_slack_ns,0.007931
dmu_tile,period_ns,0.909
dmu_tile,power_mw,29.7463
dmu_tile,setup_slack_ns,0.013833
dmu_tile,synth_cells,18999
dmu_tile,timed_endpoints,28782
dmu_tile,wire_length_um,250019
dmu_top,bench_ahb_reset_to_ready_cycles,4
dmu_top,bench_core_reset_to_register_cycles,44
dmu_top,bench_cycles,2905
dmu_top,bench_enable_to_link_up_cycles,4
dmu_top,bench_enable_to_ready_cycles,4
dmu_top,bench_first_item_ready_edges,11
dmu_top,bench_first_read_busy_latency_cycles,12
dmu_top,bench_first_read_latency_cycles,11
dmu_top,bench_link_read_latency_cycles,10
dmu_top,bench_read_latency_cycles,11
dmu_top,bench_remote_req_per_kcycle,984
dmu_top,bench_req_per_kcycle,6000
dmu_top,cell_area_um2,10050.2
dmu_top,core_area_um2,166280
dmu_top,die_area_um2,172963
dmu_top,excepted_endpoints,2526
dmu_top,exceptions,15
dmu_top,hold_slack_ns,0.007924
dmu_top,max_delays_ns,14.909
dmu_top,multicycles,3
dmu_top,period_ns,0.909
dmu_top,power_mw,289.873
dmu_top,setup_slack_ns,-0.223889
dmu_top,synth_cells,38829
dmu_top,timed_endpoints,50920
dmu_top,wire_length_um,1.67725e+06
