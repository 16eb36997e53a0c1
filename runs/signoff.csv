name,figure,value
pcc_lane,bench_cycles_per_sample,12
pcc_lane,bench_loop_latency_cycles,20
pcc_lane,bench_restart_latency_samples,7
pcc_lane,bench_restarts_per_lane,21
pcc_lane,cell_area_um2,508756
pcc_lane,core_area_um2,1.40054e+06
pcc_lane,die_area_um2,1.43688e+06
pcc_lane,excepted_endpoints,6
pcc_lane,exceptions,6
pcc_lane,hold_slack_ns,0.065797
pcc_lane,max_delays_ns,8.6805
pcc_lane,period_ns,8.6805
pcc_lane,power_mw,21.6628
pcc_lane,setup_slack_ns,0.64223
pcc_lane,synth_cells,28707
pcc_lane,timed_endpoints,16983
pcc_lane,wire_length_um,1.36766e+06
tridymite_pcc,bench_cycles_per_sample,12
tridymite_pcc,bench_loop_latency_cycles,20
tridymite_pcc,bench_restart_latency_samples,7
tridymite_pcc,bench_restarts_per_lane,21
tridymite_pcc,cell_area_um2,523284
tridymite_pcc,core_area_um2,7.48026e+06
tridymite_pcc,die_area_um2,7.55379e+06
tridymite_pcc,excepted_endpoints,1240
tridymite_pcc,exceptions,20
tridymite_pcc,hold_slack_ns,0.055528
tridymite_pcc,max_delays_ns,94.7215
tridymite_pcc,period_ns,8.6805
tridymite_pcc,power_mw,103.953
tridymite_pcc,setup_slack_ns,0.295866
tridymite_pcc,synth_cells,23291
tridymite_pcc,timed_endpoints,24688
tridymite_pcc,wire_length_um,3.34127e+06
