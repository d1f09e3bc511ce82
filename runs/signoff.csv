name,figure,value
dmu_tile,bench_ahb_reset_to_ready_cycles,4
dmu_tile,bench_core_reset_to_register_cycles,44
dmu_tile,bench_cycles,2901
dmu_tile,bench_enable_to_link_up_cycles,4
dmu_tile,bench_enable_to_ready_cycles,4
dmu_tile,bench_link_read_latency_cycles,10
dmu_tile,bench_read_latency_cycles,11
dmu_tile,bench_req_per_kcycle,6000
dmu_tile,cell_area_um2,3875.51
dmu_tile,core_area_um2,12830.4
dmu_tile,die_area_um2,13332
dmu_tile,excepted_endpoints,0
dmu_tile,exceptions,4
dmu_tile,hold_slack_ns,0.005618
dmu_tile,period_ns,0.909
dmu_tile,power_mw,29.0254
dmu_tile,setup_slack_ns,0.035491
dmu_tile,synth_cells,17427
dmu_tile,timed_endpoints,28704
dmu_tile,wire_length_um,226124
