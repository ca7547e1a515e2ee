name,figure,value
nacalar_cic,bench_bist_end_ns,67511
nacalar_cic,bench_bist_start_ns,29082
nacalar_cic,bench_crossing_cycles,3
nacalar_cic,bench_latency_cycles,13
nacalar_cic,bench_load_end_ns,113541
nacalar_cic,bench_load_start_ns,6542
nacalar_cic,bench_shift_end_ns,499525
nacalar_cic,bench_shift_start_ns,19525
nacalar_cic,cell_area_um2,676310
nacalar_cic,core_area_um2,2.79164e+06
nacalar_cic,die_area_um2,7.1824e+06
nacalar_cic,excepted_endpoints,13415
nacalar_cic,exceptions,54
nacalar_cic,hold_slack_ns,0.014258
nacalar_cic,max_delays_ns,82.5
nacalar_cic,period_ns,7.5
nacalar_cic,power_mw,103.527
nacalar_cic,setup_slack_ns,-3.15433
nacalar_cic,synth_cells,35111
nacalar_cic,timed_endpoints,62599
nacalar_cic,wire_length_um,3.3652e+06
