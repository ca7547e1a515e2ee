# TAP mode of release 1.1
source sdc/tap.sdc
source eco/sdc/tck.sdc

# BIST port select into the SRAMs
# bist_select changes only while mode_hold holds the domains that drive the
# SRAM ports and the BIST controller's port enables are low: it rises with
# bist_mode, before any start, and falls two TCK cycles after it, once the
# controller has switched the ports back. Like the other sequencer outputs
# it is bounded by one core_clk period without a hold check.
set sram_from_select [get_pins {u_core/u_fifo_bank/g_port*.u_ram/u_macro/?_BIST_EN u_core/u_buffer_ram/u_macro/?_BIST_EN}]
set_max_delay 7.5 -ignore_clock_latency -from [get_cells {u_core/u_tap/bist_select_q*}] -to $sram_from_select
set_false_path -hold -from [get_cells {u_core/u_tap/bist_select_q*}] -to $sram_from_select
