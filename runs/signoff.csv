name,figure,value
yelm_rpe,bench_ack_per_kcycle,1000
yelm_rpe,bench_completion_latency_cycles,5
yelm_rpe,bench_hit_latency_cycles,9
yelm_rpe,bench_replica_per_kcycle,1000
yelm_rpe,cell_area_um2,8097.6
yelm_rpe,core_area_um2,38529.8
yelm_rpe,die_area_um2,39382.4
yelm_rpe,excepted_endpoints,18
yelm_rpe,exceptions,8
yelm_rpe,hold_slack_ns,0.001869
yelm_rpe,max_delays_ns,1
yelm_rpe,period_ns,1.111
yelm_rpe,power_mw,57.8834
yelm_rpe,setup_slack_ns,0.065327
yelm_rpe,synth_cells,40608
yelm_rpe,timed_endpoints,47983
yelm_rpe,wire_length_um,496710
yelm_rpe_1g,bench_ack_per_kcycle,1000
yelm_rpe_1g,bench_completion_latency_cycles,5
yelm_rpe_1g,bench_hit_latency_cycles,9
yelm_rpe_1g,bench_replica_per_kcycle,1000
yelm_rpe_1g,cell_area_um2,8052.02
yelm_rpe_1g,core_area_um2,38529.8
yelm_rpe_1g,die_area_um2,39382.4
yelm_rpe_1g,excepted_endpoints,18
yelm_rpe_1g,exceptions,8
yelm_rpe_1g,hold_slack_ns,0.004747
yelm_rpe_1g,max_delays_ns,1
yelm_rpe_1g,period_ns,1
yelm_rpe_1g,power_mw,64.2525
yelm_rpe_1g,setup_slack_ns,0.02292
yelm_rpe_1g,synth_cells,40328
yelm_rpe_1g,timed_endpoints,47987
yelm_rpe_1g,wire_length_um,503970
yelm_rpe_1g_b1,bench_ack_per_kcycle,1000
yelm_rpe_1g_b1,bench_completion_latency_cycles,5
yelm_rpe_1g_b1,bench_hit_latency_cycles,9
yelm_rpe_1g_b1,bench_replica_per_kcycle,1000
yelm_rpe_1g_b1,cell_area_um2,8052.02
yelm_rpe_1g_b1,core_area_um2,38529.8
yelm_rpe_1g_b1,die_area_um2,39382.4
yelm_rpe_1g_b1,excepted_endpoints,18
yelm_rpe_1g_b1,exceptions,8
yelm_rpe_1g_b1,hold_slack_ns,0.004747
yelm_rpe_1g_b1,max_delays_ns,1
yelm_rpe_1g_b1,period_ns,1
yelm_rpe_1g_b1,power_mw,64.1885
yelm_rpe_1g_b1,setup_slack_ns,0.02292
yelm_rpe_1g_b1,synth_cells,40328
yelm_rpe_1g_b1,timed_endpoints,47987
yelm_rpe_1g_b1,wire_length_um,503957
yelm_rpe_b0,bench_ack_per_kcycle,1000
yelm_rpe_b0,bench_completion_latency_cycles,5
yelm_rpe_b0,bench_hit_latency_cycles,9
yelm_rpe_b0,bench_replica_per_kcycle,1000
yelm_rpe_b0,cell_area_um2,8097.6
yelm_rpe_b0,core_area_um2,38529.8
yelm_rpe_b0,die_area_um2,39382.4
yelm_rpe_b0,excepted_endpoints,18
yelm_rpe_b0,exceptions,8
yelm_rpe_b0,hold_slack_ns,0.001892
yelm_rpe_b0,max_delays_ns,1
yelm_rpe_b0,period_ns,1.111
yelm_rpe_b0,power_mw,57.8341
yelm_rpe_b0,setup_slack_ns,0.065888
yelm_rpe_b0,synth_cells,40506
yelm_rpe_b0,timed_endpoints,47985
yelm_rpe_b0,wire_length_um,497764
yelm_rpe_b1,bench_ack_per_kcycle,1000
yelm_rpe_b1,bench_completion_latency_cycles,5
yelm_rpe_b1,bench_hit_latency_cycles,9
yelm_rpe_b1,bench_replica_per_kcycle,1000
yelm_rpe_b1,cell_area_um2,8097.6
yelm_rpe_b1,core_area_um2,38529.8
yelm_rpe_b1,die_area_um2,39382.4
yelm_rpe_b1,excepted_endpoints,18
yelm_rpe_b1,exceptions,8
yelm_rpe_b1,hold_slack_ns,0.001892
yelm_rpe_b1,max_delays_ns,1
yelm_rpe_b1,period_ns,1.111
yelm_rpe_b1,power_mw,57.7955
yelm_rpe_b1,setup_slack_ns,0.065888
yelm_rpe_b1,synth_cells,40506
yelm_rpe_b1,timed_endpoints,47985
yelm_rpe_b1,wire_length_um,497750
yelm_rpe_c0,bench_ack_per_kcycle,1000
yelm_rpe_c0,bench_completion_latency_cycles,5
yelm_rpe_c0,bench_hit_latency_cycles,9
yelm_rpe_c0,bench_replica_per_kcycle,1000
yelm_rpe_c0,cell_area_um2,8072.42
yelm_rpe_c0,core_area_um2,38529.8
yelm_rpe_c0,die_area_um2,39382.4
yelm_rpe_c0,excepted_endpoints,18
yelm_rpe_c0,exceptions,8
yelm_rpe_c0,hold_slack_ns,0.006174
yelm_rpe_c0,max_delays_ns,1
yelm_rpe_c0,period_ns,1.111
yelm_rpe_c0,power_mw,53.2484
yelm_rpe_c0,setup_slack_ns,0.047116
yelm_rpe_c0,synth_cells,39345
yelm_rpe_c0,timed_endpoints,48233
yelm_rpe_c0,wire_length_um,501518
