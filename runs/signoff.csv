name,figure,value
ibc_bank,bench_cycles_per_block16,8
ibc_bank,bench_idle_end_ns,5270
ibc_bank,bench_idle_start_ns,2270
ibc_bank,bench_latency_cycles,8
ibc_bank,bench_mbist_cycles,3060
ibc_bank,bench_workload_end_ns,6319
ibc_bank,bench_workload_start_ns,2220
ibc_bank,cell_area_um2,3536.79
ibc_bank,core_area_um2,11190.4
ibc_bank,die_area_um2,14929.9
ibc_bank,excepted_endpoints,0
ibc_bank,exceptions,8
ibc_bank,hold_slack_ns,0.008018
ibc_bank,period_ns,1
ibc_bank,power_mw,12.5052
ibc_bank,setup_slack_ns,0.012889
ibc_bank,synth_cells,14097
ibc_bank,timed_endpoints,47404
ibc_bank,wire_length_um,190446
ibc_top,bench_cycles_per_block16,8
ibc_top,bench_idle_end_ns,5270
ibc_top,bench_idle_start_ns,2270
ibc_top,bench_latency_cycles,8
ibc_top,bench_mbist_cycles,3060
ibc_top,bench_workload_end_ns,6319
ibc_top,bench_workload_start_ns,2220
ibc_top,cell_area_um2,8025.63
ibc_top,core_area_um2,32320.9
ibc_top,die_area_um2,163203
ibc_top,excepted_endpoints,1042
ibc_top,exceptions,14
ibc_top,hold_slack_ns,0.006289
ibc_top,max_delays_ns,1
ibc_top,period_ns,1
ibc_top,power_mw,126.591
ibc_top,setup_slack_ns,0.075099
ibc_top,synth_cells,38348
ibc_top,timed_endpoints,86696
ibc_top,wire_length_um,977164
