# Scan capture at 20 ns
# scan_en (fe1_data[1]) is timed into every scan flop with the tester
# budget of sdc/test.sdc, 1.0 to 5.6 ns after core_clk at its pad.
set scan_period 20.0
source eco/sdc/test.sdc
