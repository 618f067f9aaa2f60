name,figure,value
iqit,bench_idle_end_ns,32156
iqit,bench_idle_start_ns,30015
iqit,bench_latency_4x4_lfnst_cycles,66
iqit,bench_residuals_per_kcycle,726.2
iqit,bench_ts_cycles_32x32,2014
iqit,bench_ts_latency_4x4_cycles,52
iqit,bench_workload_end_ns,68584
iqit,bench_workload_start_ns,28282
iqit,cell_area_um2,17149.1
iqit,core_area_um2,61435.8
iqit,die_area_um2,62540.9
iqit,excepted_endpoints,62
iqit,exceptions,9
iqit,hold_slack_ns,0.004963
iqit,max_delays_ns,0.714
iqit,period_ns,0.714
iqit,power_mw,233.353
iqit,setup_slack_ns,0.011069
iqit,synth_cells,96827
iqit,timed_endpoints,116988
iqit,wire_length_um,1.13928e+06
iqit_ts,bench_idle_end_ns,32155
iqit_ts,bench_idle_start_ns,30014
iqit_ts,bench_latency_4x4_lfnst_cycles,66
iqit_ts,bench_residuals_per_kcycle,726.2
iqit_ts,bench_ts_cycles_32x32,2014
iqit_ts,bench_ts_latency_4x4_cycles,52
iqit_ts,bench_workload_end_ns,68583
iqit_ts,bench_workload_start_ns,28281
iqit_ts,cell_area_um2,17195.2
iqit_ts,core_area_um2,61435.8
iqit_ts,die_area_um2,62540.9
iqit_ts,excepted_endpoints,62
iqit_ts,exceptions,9
iqit_ts,hold_slack_ns,0.008623
iqit_ts,max_delays_ns,0.714
iqit_ts,period_ns,0.714
iqit_ts,power_mw,233.561
iqit_ts,setup_slack_ns,0.008818
iqit_ts,synth_cells,95101
iqit_ts,timed_endpoints,116723
iqit_ts,wire_length_um,1.20271e+06
