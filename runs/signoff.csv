name,figure,value
oneseg_sync,bench_cycles,12532
oneseg_sync,bench_estimate_latency_cycles,16
oneseg_sync,bench_symbol_accept_cycles,432
oneseg_sync,cell_area_um2,1.01091e+06
oneseg_sync,core_area_um2,2.18205e+06
oneseg_sync,die_area_um2,2.23869e+06
oneseg_sync,excepted_endpoints,3096
oneseg_sync,exceptions,8
oneseg_sync,hold_slack_ns,0.071302
oneseg_sync,max_delays_ns,27.67
oneseg_sync,period_ns,7.27
oneseg_sync,power_mw,31.7251
oneseg_sync,setup_slack_ns,0.290115
oneseg_sync,synth_cells,47863
oneseg_sync,timed_endpoints,35699
oneseg_sync,wire_length_um,3.11544e+06
oneseg_sync_eco,bench_cycles,12532
oneseg_sync_eco,bench_estimate_latency_cycles,16
oneseg_sync_eco,bench_symbol_accept_cycles,432
oneseg_sync_eco,cell_area_um2,1.01091e+06
oneseg_sync_eco,core_area_um2,2.18205e+06
oneseg_sync_eco,die_area_um2,2.23869e+06
oneseg_sync_eco,excepted_endpoints,3096
oneseg_sync_eco,exceptions,8
oneseg_sync_eco,hold_slack_ns,0.071302
oneseg_sync_eco,max_delays_ns,27.67
oneseg_sync_eco,period_ns,7.27
oneseg_sync_eco,power_mw,31.7251
oneseg_sync_eco,setup_slack_ns,0.290115
oneseg_sync_eco,synth_cells,47984
oneseg_sync_eco,timed_endpoints,35699
oneseg_sync_eco,wire_length_um,3.11544e+06
