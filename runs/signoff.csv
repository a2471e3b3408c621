name,figure,value
ilex_bank_pair,bench_cycles,5526
ilex_bank_pair,bench_gather_issue_cycles,4
ilex_bank_pair,bench_load_hit_latency_cycles,5
ilex_bank_pair,bench_requests_per_100_cycles,300
ilex_bank_pair,bench_requests_per_100_cycles_with_fills,299
ilex_bank_pair,cell_area_um2,3541.98
ilex_bank_pair,core_area_um2,10121.3
ilex_bank_pair,die_area_um2,10566.1
ilex_bank_pair,excepted_endpoints,116
ilex_bank_pair,exceptions,6
ilex_bank_pair,hold_slack_ns,0.01293
ilex_bank_pair,max_delays_ns,1.176
ilex_bank_pair,period_ns,1.176
ilex_bank_pair,power_mw,39.2039
ilex_bank_pair,setup_slack_ns,0.042949
ilex_bank_pair,synth_cells,16572
ilex_bank_pair,timed_endpoints,24094
ilex_bank_pair,wire_length_um,175420
ilex_bank_pair-950,bench_cycles,5681
ilex_bank_pair-950,bench_gather_issue_cycles,4
ilex_bank_pair-950,bench_load_hit_latency_cycles,5
ilex_bank_pair-950,bench_requests_per_100_cycles,300
ilex_bank_pair-950,bench_requests_per_100_cycles_with_fills,299
ilex_bank_pair-950,cell_area_um2,3590.95
ilex_bank_pair-950,core_area_um2,10121.3
ilex_bank_pair-950,die_area_um2,10566.1
ilex_bank_pair-950,excepted_endpoints,116
ilex_bank_pair-950,exceptions,6
ilex_bank_pair-950,hold_slack_ns,0.013067
ilex_bank_pair-950,max_delays_ns,1.053
ilex_bank_pair-950,period_ns,1.053
ilex_bank_pair-950,power_mw,41.5033
ilex_bank_pair-950,setup_slack_ns,0.012379
ilex_bank_pair-950,synth_cells,16447
ilex_bank_pair-950,timed_endpoints,24088
ilex_bank_pair-950,wire_length_um,178968
ilex_bank_pair-sp,bench_cycles,5526
ilex_bank_pair-sp,bench_gather_issue_cycles,4
ilex_bank_pair-sp,bench_load_hit_latency_cycles,5
ilex_bank_pair-sp,bench_requests_per_100_cycles,300
ilex_bank_pair-sp,bench_requests_per_100_cycles_with_fills,299
ilex_bank_pair-sp,cell_area_um2,3628.67
ilex_bank_pair-sp,core_area_um2,10121.3
ilex_bank_pair-sp,die_area_um2,10566.1
ilex_bank_pair-sp,excepted_endpoints,116
ilex_bank_pair-sp,exceptions,6
ilex_bank_pair-sp,hold_slack_ns,0.013159
ilex_bank_pair-sp,max_delays_ns,1.176
ilex_bank_pair-sp,period_ns,1.176
ilex_bank_pair-sp,power_mw,39.2435
ilex_bank_pair-sp,setup_slack_ns,0.044794
ilex_bank_pair-sp,synth_cells,16572
ilex_bank_pair-sp,timed_endpoints,24146
ilex_bank_pair-sp,wire_length_um,178023
ilex_l1d,bench_cycles,5526
ilex_l1d,bench_gather_issue_cycles,4
ilex_l1d,bench_load_hit_latency_cycles,5
ilex_l1d,bench_requests_per_100_cycles,300
ilex_l1d,bench_requests_per_100_cycles_with_fills,299
ilex_l1d,cell_area_um2,5407.97
ilex_l1d,core_area_um2,54600.5
ilex_l1d,die_area_um2,55643.4
ilex_l1d,excepted_endpoints,176
ilex_l1d,exceptions,9
ilex_l1d,hold_slack_ns,0.013583
ilex_l1d,max_delays_ns,1.176
ilex_l1d,period_ns,1.176
ilex_l1d,power_mw,184.157
ilex_l1d,setup_slack_ns,0.075911
ilex_l1d,synth_cells,26005
ilex_l1d,timed_endpoints,32159
ilex_l1d,wire_length_um,498534
ilex_l1d-950,bench_cycles,5681
ilex_l1d-950,bench_gather_issue_cycles,4
ilex_l1d-950,bench_load_hit_latency_cycles,5
ilex_l1d-950,bench_requests_per_100_cycles,300
ilex_l1d-950,bench_requests_per_100_cycles_with_fills,299
ilex_l1d-950,cell_area_um2,5551.61
ilex_l1d-950,core_area_um2,54600.5
ilex_l1d-950,die_area_um2,55643.4
ilex_l1d-950,excepted_endpoints,176
ilex_l1d-950,exceptions,9
ilex_l1d-950,hold_slack_ns,0.01293
ilex_l1d-950,max_delays_ns,1.053
ilex_l1d-950,period_ns,1.053
ilex_l1d-950,power_mw,213.474
ilex_l1d-950,setup_slack_ns,0.03411
ilex_l1d-950,synth_cells,26170
ilex_l1d-950,timed_endpoints,32221
ilex_l1d-950,wire_length_um,513223
ilex_l1d-eco1,bench_cycles,5526
ilex_l1d-eco1,bench_gather_issue_cycles,4
ilex_l1d-eco1,bench_load_hit_latency_cycles,5
ilex_l1d-eco1,bench_requests_per_100_cycles,300
ilex_l1d-eco1,bench_requests_per_100_cycles_with_fills,299
ilex_l1d-eco1,cell_area_um2,5492.33
ilex_l1d-eco1,core_area_um2,54600.5
ilex_l1d-eco1,die_area_um2,55643.4
ilex_l1d-eco1,excepted_endpoints,180
ilex_l1d-eco1,exceptions,9
ilex_l1d-eco1,hold_slack_ns,0.01235
ilex_l1d-eco1,max_delays_ns,1.176
ilex_l1d-eco1,period_ns,1.176
ilex_l1d-eco1,power_mw,187.045
ilex_l1d-eco1,setup_slack_ns,0.067278
ilex_l1d-eco1,synth_cells,26861
ilex_l1d-eco1,timed_endpoints,32565
ilex_l1d-eco1,wire_length_um,499510
ilex_l1d-eco2,bench_cycles,5526
ilex_l1d-eco2,bench_gather_issue_cycles,4
ilex_l1d-eco2,bench_load_hit_latency_cycles,5
ilex_l1d-eco2,bench_requests_per_100_cycles,300
ilex_l1d-eco2,bench_requests_per_100_cycles_with_fills,299
ilex_l1d-eco2,cell_area_um2,5492.33
ilex_l1d-eco2,core_area_um2,54600.5
ilex_l1d-eco2,die_area_um2,55643.4
ilex_l1d-eco2,excepted_endpoints,180
ilex_l1d-eco2,exceptions,9
ilex_l1d-eco2,hold_slack_ns,0.012354
ilex_l1d-eco2,max_delays_ns,1.176
ilex_l1d-eco2,period_ns,1.176
ilex_l1d-eco2,power_mw,187.046
ilex_l1d-eco2,setup_slack_ns,0.06728
ilex_l1d-eco2,synth_cells,26380
ilex_l1d-eco2,timed_endpoints,32565
ilex_l1d-eco2,wire_length_um,499685
ilex_l1d-sp,bench_cycles,5526
ilex_l1d-sp,bench_gather_issue_cycles,4
ilex_l1d-sp,bench_load_hit_latency_cycles,5
ilex_l1d-sp,bench_requests_per_100_cycles,300
ilex_l1d-sp,bench_requests_per_100_cycles_with_fills,299
ilex_l1d-sp,cell_area_um2,5492.33
ilex_l1d-sp,core_area_um2,54600.5
ilex_l1d-sp,die_area_um2,55643.4
ilex_l1d-sp,excepted_endpoints,176
ilex_l1d-sp,exceptions,9
ilex_l1d-sp,hold_slack_ns,0.012124
ilex_l1d-sp,max_delays_ns,1.176
ilex_l1d-sp,period_ns,1.176
ilex_l1d-sp,power_mw,187.038
ilex_l1d-sp,setup_slack_ns,0.066521
ilex_l1d-sp,synth_cells,26694
ilex_l1d-sp,timed_endpoints,32555
ilex_l1d-sp,wire_length_um,498122
