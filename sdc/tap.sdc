# TAP mode: the functional clocks with the mode sequencer's outputs live

# Mode registers of the TAP
# test_mode stays 0, as the TAP is timed in operation. clock_select is held
# at 0 too: it changes only while mode_hold holds every domain behind the
# muxes in reset, so no path through a switching mux carries data. bist_mode
# and mode_hold are timed into their synchronizers.
set_case_analysis 0 [get_pins {u_core/u_tap/test_mode_q*/Q}]
set_case_analysis 0 [get_pins {u_core/u_tap/clock_select_q*/Q}]

# The timer's clock network does not follow case analysis through a mux
# select, so the core_clk input of each test mux is cut as well, and each
# tree carries only its functional clock.
set_disable_timing -from A1 -to X [get_cells u_core/u_clocks/u_*_mux/u_mux]

# Scan inputs
# scan_en is low outside test mode, so no scan flop takes SCD. The kit's
# Liberty checks SCD against CLK without a condition on SCE, so the check
# arcs are cut here, and scan hops between clock trees stay untimed.
set_disable_timing -from CLK -to SCD [get_lib_cells sg13g2_sdf*]

# core_clk pad
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source sdc/board.sdc
source sdc/tck.sdc
source sdc/functional.sdc

# Mode sequencer crossings
# bist_mode enters u_mode_sync on core_clk, and mode_hold enters the reset
# synchronizers of the input, core and output domains. Each is bounded by
# one core_clk period without a hold check. mode_hold into the ring's own
# synchronizer stays on ring_clk and is timed as it is.
set core_from_mode [get_pins {u_core/u_bist/u_mode_sync/stage1_q*/D
  u_core/u_clocks/u_core_base_reset/stage*_q*/RESET_B}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_from_mode
set_false_path -hold -from [get_clocks ring_clk] -to $core_from_mode
set fe_from_mode [get_pins {u_core/u_clocks/u_fe_base_reset/stage*_q*/RESET_B}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $fe_from_mode
set_false_path -hold -from [get_clocks ring_clk] -to $fe_from_mode
