# TAP mode of release 1.1
source sdc/tap.sdc
source eco/sdc/tck.sdc

# BIST port select into the SRAM wrappers
# bist_select changes only while mode_hold holds the domains that drive the
# SRAM ports and the BIST controller is idle with its port enables and
# compare strobe low: it rises one TCK cycle after bist_mode, before any
# start, and falls three TCK cycles after it, once the controller has
# switched the ports back.
# Like the other sequencer outputs it is bounded by one core_clk period
# without a hold check, into the SRAM pins and mismatch flags it gates.
set select_flop [get_cells {u_core/u_tap/bist_select_q*}]
set_max_delay 7.5 -ignore_clock_latency -from $select_flop -to [get_clocks {core_clk fe_clk half_clk}]
set_false_path -hold -from $select_flop -to [get_clocks {core_clk fe_clk half_clk}]
