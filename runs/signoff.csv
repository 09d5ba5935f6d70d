name,figure,value
rooibos_bdp,bench_contexts,24
rooibos_bdp,bench_cycles,27613
rooibos_bdp,bench_idle_beats,0
rooibos_bdp,bench_max_grant_wait,23
rooibos_bdp,cell_area_um2,850475
rooibos_bdp,core_area_um2,2.71289e+06
rooibos_bdp,die_area_um2,2.78107e+06
rooibos_bdp,excepted_endpoints,8
rooibos_bdp,exceptions,7
rooibos_bdp,grant_wait_excess,0
rooibos_bdp,hold_slack_ns,0.100263
rooibos_bdp,max_delays_ns,8.695
rooibos_bdp,period_ns,8.695
rooibos_bdp,power_mw,51.9936
rooibos_bdp,setup_slack_ns,0.949182
rooibos_bdp,synth_cells,28828
rooibos_bdp,timed_endpoints,45424
rooibos_bdp,wire_length_um,3.28512e+06
rooibos_bdp-compact,bench_contexts,24
rooibos_bdp-compact,bench_cycles,27613
rooibos_bdp-compact,bench_idle_beats,0
rooibos_bdp-compact,bench_max_grant_wait,23
rooibos_bdp-compact,cell_area_um2,853441
rooibos_bdp-compact,core_area_um2,2.22361e+06
rooibos_bdp-compact,die_area_um2,2.28538e+06
rooibos_bdp-compact,excepted_endpoints,8
rooibos_bdp-compact,exceptions,7
rooibos_bdp-compact,grant_wait_excess,0
rooibos_bdp-compact,hold_slack_ns,0.099035
rooibos_bdp-compact,max_delays_ns,8.695
rooibos_bdp-compact,period_ns,8.695
rooibos_bdp-compact,power_mw,52.8217
rooibos_bdp-compact,setup_slack_ns,0.638308
rooibos_bdp-compact,synth_cells,28828
rooibos_bdp-compact,timed_endpoints,45415
rooibos_bdp-compact,wire_length_um,3.184e+06
rooibos_bdp_eco,bench_contexts,24
rooibos_bdp_eco,bench_cycles,27613
rooibos_bdp_eco,bench_idle_beats,0
rooibos_bdp_eco,bench_max_grant_wait,23
rooibos_bdp_eco,cell_area_um2,848805
rooibos_bdp_eco,core_area_um2,2.71289e+06
rooibos_bdp_eco,die_area_um2,2.78107e+06
rooibos_bdp_eco,excepted_endpoints,8
rooibos_bdp_eco,exceptions,7
rooibos_bdp_eco,grant_wait_excess,0
rooibos_bdp_eco,hold_slack_ns,0.090156
rooibos_bdp_eco,max_delays_ns,8.695
rooibos_bdp_eco,period_ns,8.695
rooibos_bdp_eco,power_mw,51.8764
rooibos_bdp_eco,setup_slack_ns,0.909405
rooibos_bdp_eco,synth_cells,28756
rooibos_bdp_eco,timed_endpoints,45329
rooibos_bdp_eco,wire_length_um,3.32159e+06
