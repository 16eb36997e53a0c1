name,figure,value
pcc_lane,bench_cycles_per_sample,12
pcc_lane,bench_loop_latency_cycles,20
pcc_lane,bench_restart_latency_samples,7
pcc_lane,bench_restarts_per_lane,21
pcc_lane,cell_area_um2,532613
pcc_lane,core_area_um2,1.46692e+06
pcc_lane,die_area_um2,1.50417e+06
pcc_lane,excepted_endpoints,2198
pcc_lane,exceptions,8
pcc_lane,hold_slack_ns,0.075209
pcc_lane,max_delays_ns,48.6805
pcc_lane,period_ns,8.6805
pcc_lane,power_mw,28.1275
pcc_lane,setup_slack_ns,0.785197
pcc_lane,synth_cells,32225
pcc_lane,timed_endpoints,16939
pcc_lane,wire_length_um,1.47537e+06
tridymite_pcc,bench_cycles_per_sample,12
tridymite_pcc,bench_loop_latency_cycles,20
tridymite_pcc,bench_restart_latency_samples,7
tridymite_pcc,bench_restarts_per_lane,21
tridymite_pcc,cell_area_um2,555283
tridymite_pcc,core_area_um2,7.86442e+06
tridymite_pcc,die_area_um2,7.94428e+06
tridymite_pcc,excepted_endpoints,8736
tridymite_pcc,exceptions,22
tridymite_pcc,hold_slack_ns,0.0539
tridymite_pcc,max_delays_ns,94.7215
tridymite_pcc,period_ns,8.6805
tridymite_pcc,power_mw,143.572
tridymite_pcc,setup_slack_ns,0.253359
tridymite_pcc,synth_cells,28937
tridymite_pcc,timed_endpoints,24531
tridymite_pcc,wire_length_um,4.29949e+06
