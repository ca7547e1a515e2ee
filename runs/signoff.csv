name,figure,value
nacalar_cic,bench_bist_end_ns,67511
nacalar_cic,bench_bist_start_ns,29082
nacalar_cic,bench_crossing_cycles,3
nacalar_cic,bench_latency_cycles,13
nacalar_cic,bench_load_end_ns,113541
nacalar_cic,bench_load_start_ns,6542
nacalar_cic,bench_shift_end_ns,499525
nacalar_cic,bench_shift_start_ns,19525
nacalar_cic,cell_area_um2,671938
nacalar_cic,core_area_um2,2.79164e+06
nacalar_cic,die_area_um2,7.1824e+06
nacalar_cic,excepted_endpoints,13399
nacalar_cic,exceptions,54
nacalar_cic,hold_slack_ns,0.036023
nacalar_cic,max_delays_ns,82.5
nacalar_cic,period_ns,7.5
nacalar_cic,power_mw,102.573
nacalar_cic,setup_slack_ns,-3.17968
nacalar_cic,synth_cells,35111
nacalar_cic,timed_endpoints,62563
nacalar_cic,wire_length_um,3.15519e+06
