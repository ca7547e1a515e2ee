name,figure,value
nacalar_cic,bench_bist_end_ns,67511
nacalar_cic,bench_bist_start_ns,29082
nacalar_cic,bench_capture_end_ns,69565
nacalar_cic,bench_capture_start_ns,59565
nacalar_cic,bench_crossing_cycles,3
nacalar_cic,bench_latency_cycles,13
nacalar_cic,bench_load_end_ns,113541
nacalar_cic,bench_load_start_ns,6542
nacalar_cic,bench_shift_end_ns,549595
nacalar_cic,bench_shift_start_ns,69595
nacalar_cic,bench_tap_end_ns,156591
nacalar_cic,bench_tap_start_ns,123692
nacalar_cic,cell_area_um2,745305
nacalar_cic,core_area_um2,2.90658e+06
nacalar_cic,die_area_um2,7.1824e+06
nacalar_cic,excepted_endpoints,15704
nacalar_cic,exceptions,70
nacalar_cic,hold_slack_ns,0.034105
nacalar_cic,max_delays_ns,82.5
nacalar_cic,period_ns,7.5
nacalar_cic,power_mw,111.039
nacalar_cic,setup_slack_ns,0.135099
nacalar_cic,synth_cells,36515
nacalar_cic,timed_endpoints,81325
nacalar_cic,wire_length_um,2.83341e+06
