name,figure,value
bank_pair,bench_cycles,2781
bank_pair,bench_direct_issue_interval,2
bank_pair,bench_direct_latency,8
bank_pair,bench_gather_latency_excess,-2
bank_pair,bench_single_sram_issue_interval,3.2
bank_pair,cell_area_um2,3651.4
bank_pair,core_area_um2,6427.56
bank_pair,die_area_um2,6592.49
bank_pair,excepted_endpoints,0
bank_pair,exceptions,4
bank_pair,hold_slack_ns,-0.009452
bank_pair,period_ns,1.176
bank_pair,setup_slack_ns,-0.156139
bank_pair,synth_cells,20495
bank_pair,timed_endpoints,13936
bank_pair,wire_length_um,236312
