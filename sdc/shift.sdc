# Scan shift at 40 ns
set scan_period 40.0

# scan_en high: every scan flop takes its scan input
set_case_analysis 1 [get_ports {fe1_data[1]}]

source sdc/test.sdc
