name,figure,value
oneseg_sync,bench_cycles,12532
oneseg_sync,bench_estimate_latency_cycles,16
oneseg_sync,bench_symbol_accept_cycles,432
oneseg_sync,cell_area_um2,1.00542e+06
oneseg_sync,core_area_um2,2.18205e+06
oneseg_sync,die_area_um2,2.23869e+06
oneseg_sync,excepted_endpoints,3098
oneseg_sync,exceptions,8
oneseg_sync,hold_slack_ns,0.073067
oneseg_sync,max_delays_ns,27.67
oneseg_sync,period_ns,7.27
oneseg_sync,power_mw,32.0229
oneseg_sync,setup_slack_ns,0.206083
oneseg_sync,synth_cells,48083
oneseg_sync,timed_endpoints,35829
oneseg_sync,wire_length_um,3.12376e+06
