name,figure,value
iqit,bench_idle_end_ns,32155
iqit,bench_idle_start_ns,30014
iqit,bench_latency_4x4_lfnst_cycles,66
iqit,bench_residuals_per_kcycle,726.2
iqit,bench_workload_end_ns,68583
iqit,bench_workload_start_ns,28281
iqit,cell_area_um2,17169.3
iqit,core_area_um2,61435.8
iqit,die_area_um2,62540.9
iqit,excepted_endpoints,62
iqit,exceptions,9
iqit,hold_slack_ns,0.00862
iqit,max_delays_ns,0.714
iqit,period_ns,0.714
iqit,power_mw,233.541
iqit,setup_slack_ns,0.017583
iqit,synth_cells,94793
iqit,timed_endpoints,116723
iqit,wire_length_um,1.19944e+06
