# Functional mode: every clock at its own pad and period

# Mode registers of the TAP
# test_mode, bist_mode, clock_select and mode_hold stay 0 in operation. The
# muxes then pass the fe_clk and ring_clk pads and the divider, and the
# reset synchronizers take their own causes.
set_case_analysis 0 [get_pins {u_core/u_tap/test_mode_q*/Q}]
set_case_analysis 0 [get_pins {u_core/u_tap/bist_mode_q*/Q}]
set_case_analysis 0 [get_pins {u_core/u_tap/clock_select_q*/Q}]
set_case_analysis 0 [get_pins {u_core/u_tap/mode_hold_q*/Q}]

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
