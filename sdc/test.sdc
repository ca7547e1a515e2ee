# Scan shift and capture: core_clk drives every tree but the TAP's. The
# mode files set scan_period and hold scan_en.

# Mode registers of the TAP
# In test mode the sequencer has settled with mode_hold and clock_select
# high and bist_mode low. The muxes pass core_clk and the reset
# synchronizers pass rst_n.
set_case_analysis 1 [get_pins {u_core/u_tap/test_mode_q*/Q}]
set_case_analysis 0 [get_pins {u_core/u_tap/bist_mode_q*/Q}]
set_case_analysis 1 [get_pins {u_core/u_tap/clock_select_q*/Q}]
set_case_analysis 1 [get_pins {u_core/u_tap/mode_hold_q*/Q}]

# The timer's clock network does not follow case analysis through a mux
# select, so the pad input of each test mux is cut as well, and every tree
# but the TAP's carries core_clk alone.
set_disable_timing -from A0 -to X [get_cells u_core/u_clocks/u_*_mux/u_mux]

# core_clk pad, the scan clock
create_clock -name core_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source sdc/board.sdc
source sdc/tck.sdc

# Tester ports against core_clk at its pad
# Chain k enters on fek_data[0] and leaves on out_data[k-1], and scan_en is
# fe1_data[1]. Every other data pad keeps the budget of the front-end ports
# and the link. fe_clk is deselected at u_fe_mux and reaches no register.
set tester_inputs [get_ports {fe_clk fe*_data* ring_din}]
set_input_delay -clock core_clk -max 5.6 $tester_inputs
set_input_delay -clock core_clk -min 1.0 $tester_inputs
set tester_outputs [get_ports {out_data* ring_dout}]
set_output_delay -clock core_clk -max 6.8 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# out_clk carries the state of half_divider_q, a scan flop that takes
# core_clk straight from the pad as the root of half_clk, 3 ns ahead of the
# trees. The tester does not compare it, so it is bounded like an
# asynchronous output, by one scan period.
set_output_delay 0.0 [get_ports out_clk]
set_max_delay $scan_period -from [get_clocks core_clk] -to [get_ports out_clk]
