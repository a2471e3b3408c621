name,figure,value
ilex_bank_pair,bench_cycles,5526
ilex_bank_pair,bench_gather_issue_cycles,4
ilex_bank_pair,bench_load_hit_latency_cycles,5
ilex_bank_pair,bench_requests_per_100_cycles,300
ilex_bank_pair,bench_requests_per_100_cycles_with_fills,299
ilex_bank_pair,cell_area_um2,3751.23
ilex_bank_pair,core_area_um2,10121.3
ilex_bank_pair,die_area_um2,10566.1
ilex_bank_pair,excepted_endpoints,116
ilex_bank_pair,exceptions,6
ilex_bank_pair,hold_slack_ns,0.010923
ilex_bank_pair,max_delays_ns,1.176
ilex_bank_pair,period_ns,1.176
ilex_bank_pair,power_mw,39.2591
ilex_bank_pair,setup_slack_ns,0.094837
ilex_bank_pair,synth_cells,16636
ilex_bank_pair,timed_endpoints,24058
ilex_bank_pair,wire_length_um,166620
