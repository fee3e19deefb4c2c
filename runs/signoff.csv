name,figure,value
amm_slice,bench_latency_cycles,10
amm_slice,bench_latency_uncontended_cycles,10
amm_slice,bench_one_slice_completed_requests_per_kcycle,666.7
amm_slice,bench_one_slice_requests_per_kcycle,1000
amm_slice,bench_random_requests_per_kcycle,3520
amm_slice,bench_requests_per_kcycle,4000
amm_slice,cell_area_um2,4637.11
amm_slice,core_area_um2,13364.1
amm_slice,die_area_um2,13617.7
amm_slice,excepted_endpoints,0
amm_slice,exceptions,1
amm_slice,hold_slack_ns,0.006037
amm_slice,period_ns,1.25
amm_slice,power_mw,35.4772
amm_slice,setup_slack_ns,0.107656
amm_slice,synth_cells,21334
amm_slice,timed_endpoints,27397
amm_slice,wire_length_um,157986
