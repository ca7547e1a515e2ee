# BIST mode: core_clk at 7.5 ns on every memory port and the BIST controller

# Mode registers of the TAP
# In bist mode the sequencer has settled with mode_hold, clock_select and
# bist_mode high. mode_hold keeps the input, core, output and ring domains
# in reset for as long as bist_mode is set.
set_case_analysis 0 [get_pins {u_core/u_tap/test_mode_q*/Q}]
set_case_analysis 1 [get_pins {u_core/u_tap/bist_mode_q*/Q}]
set_case_analysis 1 [get_pins {u_core/u_tap/clock_select_q*/Q}]
set_case_analysis 1 [get_pins {u_core/u_tap/mode_hold_q*/Q}]

# The timer's clock network does not follow case analysis through a mux
# select, so the pad input of each test mux is cut as well, and every tree
# but the TAP's carries core_clk alone.
set_disable_timing -from A0 -to X [get_cells u_core/u_clocks/u_*_mux/u_mux]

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

# Data pads
# The input, core, output and ring domains are held in reset through bist
# mode. The front-end and ring inputs are ignored, out_data and ring_dout
# hold the idle word and the ring's reset value, and out_clk runs with no
# data to frame. No one samples these pads against core_clk, so they are
# bounded like asynchronous ones, inputs by one core_clk period and outputs
# by one out_clk period.
set held_inputs [get_ports {fe_clk fe*_data* ring_din}]
set_input_delay 0.0 $held_inputs
set_max_delay 7.5 -from $held_inputs
set held_outputs [get_ports {out_data* out_clk ring_dout}]
set_output_delay 0.0 $held_outputs
set_max_delay 15.0 -from [get_clocks core_clk] -to $held_outputs

# Register ring and configuration ports
# mode_hold keeps the ring and both sides of each configuration port in
# reset through bist mode, so none of their registers changes. Their logic is
# built for ring_clk's 100 ns, and the paths among them carry no transition
# at the core_clk period here. a_bist_held in nacalar_core checks the hold.
set_false_path -from [get_pins {u_core/u_ring/*/CLK u_core/u_fe_port/*/CLK u_core/u_core_port/*/CLK}] \
  -to [get_pins {u_core/u_ring/*/D u_core/u_fe_port/*/D u_core/u_core_port/*/D}]

# Input domain resets
# The same hold keeps both input domain reset synchronizers in reset, so
# their outputs stay low and no reset release reaches the input registers,
# which run on core_clk in this mode. a_bist_held in nacalar_core checks the
# premise of both false paths in every bench run.
set_false_path -from [get_pins {u_core/u_clocks/u_fe_base_reset/stage2_q*/CLK u_core/u_clocks/u_fe_reset/stage2_q*/CLK}]

# Input domain registers
# Every register of u_input and of the input counters takes one of those two
# resets, so none of them loads anything in this mode, and no path into them
# is timed. At the core_clk period the counters' adders missed by 1.6 ns.
# a_bist_held in nacalar_core checks both resets.
set_false_path -to [get_pins {u_core/u_input/*/D u_core/u_fe_counters*/*/D}]
