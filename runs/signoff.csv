name,figure,value
tcu,bench_branch_issue_per_kcycle,15
tcu,bench_cycles,19528
tcu,bench_em_issue_per_kcycle,500
tcu,bench_fpu_issue_per_kcycle,500
tcu,bench_operand_latency_cycles,11
tcu,bench_send_issue_per_kcycle,25
tcu,bench_workload_end_ns,4020
tcu,bench_workload_start_ns,1197
tcu,cell_area_um2,20008.1
tcu,core_area_um2,63047.5
tcu,die_area_um2,64152.6
tcu,excepted_endpoints,43
tcu,exceptions,11
tcu,hold_slack_ns,0.002784
tcu,max_delays_ns,3.528
tcu,outline_aspect,1.4001
tcu,period_ns,1.176
tcu,power_mw,130.407
tcu,setup_slack_ns,-0.011189
tcu,synth_cells,117441
tcu,timed_endpoints,96059
tcu,wire_length_um,2.21513e+06
