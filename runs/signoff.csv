name,figure,value
iqit,bench_idle_end_ns,32155
iqit,bench_idle_start_ns,30014
iqit,bench_latency_4x4_lfnst_cycles,66
iqit,bench_residuals_per_kcycle,726.2
iqit,bench_workload_end_ns,68583
iqit,bench_workload_start_ns,28281
iqit,cell_area_um2,17177.5
iqit,core_area_um2,61732.4
iqit,die_area_um2,62840
iqit,excepted_endpoints,62
iqit,exceptions,9
iqit,hold_slack_ns,0.010468
iqit,max_delays_ns,0.714
iqit,period_ns,0.714
iqit,power_mw,233.206
iqit,setup_slack_ns,0.014526
iqit,synth_cells,98751
iqit,timed_endpoints,116762
iqit,wire_length_um,1.20384e+06
