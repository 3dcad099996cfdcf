name,figure,value
bank_pair,bench_cycles,2811
bank_pair,bench_direct_issue_interval,2
bank_pair,bench_direct_latency,8
bank_pair,bench_gather_issue_interval,1
bank_pair,bench_gather_latency_excess,-3
bank_pair,bench_single_sram_issue_interval,3.2
bank_pair,cell_area_um2,3098.94
bank_pair,core_area_um2,7001.2
bank_pair,die_area_um2,7173.36
bank_pair,excepted_endpoints,0
bank_pair,exceptions,4
bank_pair,hold_slack_ns,0.004184
bank_pair,period_ns,1.176
bank_pair,power_mw,24.4094
bank_pair,setup_slack_ns,0.009127
bank_pair,synth_cells,19434
bank_pair,timed_endpoints,14122
bank_pair,wire_length_um,181443
eu_regfile,bench_cycles,2811
eu_regfile,bench_direct_issue_interval,2
eu_regfile,bench_direct_latency,8
eu_regfile,bench_gather_issue_interval,1
eu_regfile,bench_gather_latency_excess,-3
eu_regfile,bench_single_sram_issue_interval,3.2
eu_regfile,cell_area_um2,4270.12
eu_regfile,core_area_um2,82552.7
eu_regfile,die_area_um2,83958.4
eu_regfile,excepted_endpoints,612
eu_regfile,exceptions,12
eu_regfile,hold_slack_ns,0.011056
eu_regfile,max_delays_ns,1.176
eu_regfile,period_ns,1.176
eu_regfile,power_mw,215.402
eu_regfile,setup_slack_ns,0.012973
eu_regfile,synth_cells,13855
eu_regfile,timed_endpoints,22779
eu_regfile,wire_length_um,766103
