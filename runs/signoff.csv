name,figure,value
pcc_lane,bench_cycles_per_sample,12
pcc_lane,bench_loop_latency_cycles,20
pcc_lane,bench_restart_latency_samples,7
pcc_lane,bench_restarts_per_lane,21
pcc_lane,cell_area_um2,531293
pcc_lane,core_area_um2,1.46656e+06
pcc_lane,die_area_um2,1.50371e+06
pcc_lane,excepted_endpoints,6
pcc_lane,exceptions,6
pcc_lane,hold_slack_ns,0.0716
pcc_lane,max_delays_ns,8.6805
pcc_lane,period_ns,8.6805
pcc_lane,power_mw,28.2088
pcc_lane,setup_slack_ns,0.900958
pcc_lane,synth_cells,32266
pcc_lane,timed_endpoints,16843
pcc_lane,wire_length_um,1.46183e+06
tridymite_pcc,bench_cycles_per_sample,12
tridymite_pcc,bench_loop_latency_cycles,20
tridymite_pcc,bench_restart_latency_samples,7
tridymite_pcc,bench_restarts_per_lane,21
tridymite_pcc,cell_area_um2,551002
tridymite_pcc,core_area_um2,7.82166e+06
tridymite_pcc,die_area_um2,7.89742e+06
tridymite_pcc,excepted_endpoints,1358
tridymite_pcc,exceptions,20
tridymite_pcc,hold_slack_ns,0.061547
tridymite_pcc,max_delays_ns,94.7215
tridymite_pcc,period_ns,8.6805
tridymite_pcc,power_mw,142.866
tridymite_pcc,setup_slack_ns,0.930907
tridymite_pcc,synth_cells,28937
tridymite_pcc,timed_endpoints,24519
tridymite_pcc,wire_length_um,3.60591e+06
tridymite_pcc_eco,bench_cycles_per_sample,12
tridymite_pcc_eco,bench_loop_latency_cycles,20
tridymite_pcc_eco,bench_restart_latency_samples,7
tridymite_pcc_eco,bench_restarts_per_lane,21
tridymite_pcc_eco,cell_area_um2,558327
tridymite_pcc_eco,core_area_um2,7.82166e+06
tridymite_pcc_eco,die_area_um2,7.89742e+06
tridymite_pcc_eco,excepted_endpoints,1358
tridymite_pcc_eco,exceptions,20
tridymite_pcc_eco,hold_slack_ns,0.061475
tridymite_pcc_eco,max_delays_ns,94.7215
tridymite_pcc_eco,period_ns,8.6805
tridymite_pcc_eco,power_mw,143.31
tridymite_pcc_eco,setup_slack_ns,0.22327
tridymite_pcc_eco,synth_cells,29055
tridymite_pcc_eco,timed_endpoints,24531
tridymite_pcc_eco,wire_length_um,3.6938e+06
