name,figure,value
oneseg_sync,bench_cycles,12532
oneseg_sync,bench_estimate_latency_cycles,16
oneseg_sync,bench_symbol_accept_cycles,432
oneseg_sync,cell_area_um2,1.05694e+06
oneseg_sync,core_area_um2,2.18205e+06
oneseg_sync,die_area_um2,2.23869e+06
oneseg_sync,excepted_endpoints,3098
oneseg_sync,exceptions,8
oneseg_sync,hold_slack_ns,0.077232
oneseg_sync,max_delays_ns,27.67
oneseg_sync,period_ns,7.27
oneseg_sync,power_mw,32.0276
oneseg_sync,setup_slack_ns,0.684591
oneseg_sync,synth_cells,49088
oneseg_sync,timed_endpoints,35829
oneseg_sync,wire_length_um,3.11442e+06
oneseg_sync_150,bench_cycles,12532
oneseg_sync_150,bench_estimate_latency_cycles,16
oneseg_sync_150,bench_symbol_accept_cycles,432
oneseg_sync_150,cell_area_um2,1.05694e+06
oneseg_sync_150,core_area_um2,2.18205e+06
oneseg_sync_150,die_area_um2,2.23869e+06
oneseg_sync_150,excepted_endpoints,3098
oneseg_sync_150,exceptions,8
oneseg_sync_150,hold_slack_ns,0.077232
oneseg_sync_150,max_delays_ns,27.356
oneseg_sync_150,period_ns,6.666
oneseg_sync_150,power_mw,34.9268
oneseg_sync_150,setup_slack_ns,0.370591
oneseg_sync_150,synth_cells,49088
oneseg_sync_150,timed_endpoints,35829
oneseg_sync_150,wire_length_um,3.11442e+06
