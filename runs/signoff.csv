name,figure,value
pcc_lane,bench_cycles_per_sample,12
pcc_lane,bench_drift_end,-2067
pcc_lane,bench_drift_refills,8
pcc_lane,bench_loop_latency_cycles,20
pcc_lane,bench_restart_latency_samples,7
pcc_lane,bench_restarts_per_lane,21
pcc_lane,cell_area_um2,458853
pcc_lane,core_area_um2,1.32772e+06
pcc_lane,die_area_um2,1.36308e+06
pcc_lane,excepted_endpoints,6
pcc_lane,exceptions,6
pcc_lane,hold_slack_ns,0.082771
pcc_lane,max_delays_ns,8.6805
pcc_lane,period_ns,8.6805
pcc_lane,power_mw,18.6298
pcc_lane,setup_slack_ns,1.08155
pcc_lane,synth_cells,25517
pcc_lane,timed_endpoints,14993
pcc_lane,wire_length_um,1.24487e+06
pcc_lane_fast,bench_cycles_per_sample,12
pcc_lane_fast,bench_drift_end,-2062
pcc_lane_fast,bench_drift_refills,8
pcc_lane_fast,bench_loop_latency_cycles,20
pcc_lane_fast,bench_restart_latency_samples,7
pcc_lane_fast,bench_restarts_per_lane,21
pcc_lane_fast,cell_area_um2,458853
pcc_lane_fast,core_area_um2,1.32772e+06
pcc_lane_fast,die_area_um2,1.36308e+06
pcc_lane_fast,excepted_endpoints,6
pcc_lane_fast,exceptions,6
pcc_lane_fast,hold_slack_ns,0.082771
pcc_lane_fast,max_delays_ns,7.716
pcc_lane_fast,period_ns,7.716
pcc_lane_fast,power_mw,20.9405
pcc_lane_fast,setup_slack_ns,0.146054
pcc_lane_fast,synth_cells,25517
pcc_lane_fast,timed_endpoints,14993
pcc_lane_fast,wire_length_um,1.24487e+06
pcc_lane_long,bench_cycles_per_sample,12
pcc_lane_long,bench_drift_end,-2067
pcc_lane_long,bench_drift_refills,8
pcc_lane_long,bench_loop_latency_cycles,20
pcc_lane_long,bench_restart_latency_samples,7
pcc_lane_long,bench_restarts_per_lane,21
pcc_lane_long,cell_area_um2,454756
pcc_lane_long,core_area_um2,1.53857e+06
pcc_lane_long,die_area_um2,1.57662e+06
pcc_lane_long,excepted_endpoints,6
pcc_lane_long,exceptions,6
pcc_lane_long,hold_slack_ns,0.07724
pcc_lane_long,max_delays_ns,8.6805
pcc_lane_long,period_ns,8.6805
pcc_lane_long,power_mw,18.8358
pcc_lane_long,setup_slack_ns,0.128755
pcc_lane_long,synth_cells,25321
pcc_lane_long,timed_endpoints,15025
pcc_lane_long,wire_length_um,1.24667e+06
tridymite_pcc,bench_cycles_per_sample,12
tridymite_pcc,bench_drift_end,-2067
tridymite_pcc,bench_drift_refills,8
tridymite_pcc,bench_loop_latency_cycles,20
tridymite_pcc,bench_restart_latency_samples,7
tridymite_pcc,bench_restarts_per_lane,21
tridymite_pcc,cell_area_um2,516400
tridymite_pcc,core_area_um2,7.2572e+06
tridymite_pcc,die_area_um2,7.32975e+06
tridymite_pcc,excepted_endpoints,1246
tridymite_pcc,exceptions,20
tridymite_pcc,hold_slack_ns,0.086321
tridymite_pcc,max_delays_ns,94.7215
tridymite_pcc,period_ns,8.6805
tridymite_pcc,power_mw,90.2108
tridymite_pcc,setup_slack_ns,1.53202
tridymite_pcc,synth_cells,21963
tridymite_pcc,timed_endpoints,22451
tridymite_pcc,wire_length_um,3.52408e+06
tridymite_pcc_fast,bench_cycles_per_sample,12
tridymite_pcc_fast,bench_drift_end,-2062
tridymite_pcc_fast,bench_drift_refills,8
tridymite_pcc_fast,bench_loop_latency_cycles,20
tridymite_pcc_fast,bench_restart_latency_samples,7
tridymite_pcc_fast,bench_restarts_per_lane,21
tridymite_pcc_fast,cell_area_um2,516400
tridymite_pcc_fast,core_area_um2,7.2572e+06
tridymite_pcc_fast,die_area_um2,7.32975e+06
tridymite_pcc_fast,excepted_endpoints,1246
tridymite_pcc_fast,exceptions,20
tridymite_pcc_fast,hold_slack_ns,0.086321
tridymite_pcc_fast,max_delays_ns,90.864
tridymite_pcc_fast,period_ns,7.716
tridymite_pcc_fast,power_mw,101.386
tridymite_pcc_fast,setup_slack_ns,0.596516
tridymite_pcc_fast,synth_cells,21963
tridymite_pcc_fast,timed_endpoints,22451
tridymite_pcc_fast,wire_length_um,3.52408e+06
tridymite_pcc_long,bench_cycles_per_sample,12
tridymite_pcc_long,bench_drift_end,-2067
tridymite_pcc_long,bench_drift_refills,8
tridymite_pcc_long,bench_loop_latency_cycles,20
tridymite_pcc_long,bench_restart_latency_samples,7
tridymite_pcc_long,bench_restarts_per_lane,21
tridymite_pcc_long,cell_area_um2,511476
tridymite_pcc_long,core_area_um2,8.2478e+06
tridymite_pcc_long,die_area_um2,8.32537e+06
tridymite_pcc_long,excepted_endpoints,1246
tridymite_pcc_long,exceptions,20
tridymite_pcc_long,hold_slack_ns,0.062478
tridymite_pcc_long,max_delays_ns,94.7215
tridymite_pcc_long,period_ns,8.6805
tridymite_pcc_long,power_mw,91.0622
tridymite_pcc_long,setup_slack_ns,0.87263
tridymite_pcc_long,synth_cells,21758
tridymite_pcc_long,timed_endpoints,22481
tridymite_pcc_long,wire_length_um,3.7193e+06
