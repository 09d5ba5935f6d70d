name,figure,value
rooibos_bdp,bench_contexts,24
rooibos_bdp,bench_cycles,27613
rooibos_bdp,bench_idle_beats,0
rooibos_bdp,bench_max_grant_wait,23
rooibos_bdp,cell_area_um2,867555
rooibos_bdp,core_area_um2,2.71289e+06
rooibos_bdp,die_area_um2,2.78107e+06
rooibos_bdp,excepted_endpoints,8
rooibos_bdp,exceptions,7
rooibos_bdp,grant_wait_excess,0
rooibos_bdp,hold_slack_ns,0.092105
rooibos_bdp,max_delays_ns,8.695
rooibos_bdp,period_ns,8.695
rooibos_bdp,power_mw,42.7204
rooibos_bdp,setup_slack_ns,0.693794
rooibos_bdp,synth_cells,28724
rooibos_bdp,timed_endpoints,45329
rooibos_bdp,wire_length_um,3.29714e+06
