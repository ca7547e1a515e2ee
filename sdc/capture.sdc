# Scan capture at 20 ns
set scan_period 20.0

# scan_en low: every scan flop takes its functional input
set_case_analysis 0 [get_ports {fe1_data[1]}]

source sdc/test.sdc
