# TCK on the ring_clk pad, the TAP pins, rst_n and the crossings between the
# TAP and core_clk, alike in every mode

# ring_clk pad
# The TAP's tree takes the pad in every mode. In func and tap the pad also
# feeds the ring tree through u_ring_mux.
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# TAP pins
set_input_delay -clock ring_clk -max 45.0 [get_ports {tms tdi}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock ring_clk -max 45.0 [get_ports tdo]
set_output_delay -clock ring_clk -min 0.0 [get_ports tdo]

# Reset pad
# rst_n is asynchronous to every clock. It reaches the reset synchronizers
# and the TAP, and in test mode every register past the synchronizers, so it
# keeps one period of core_clk in the mode as its bound and no hold check.
set_input_delay 0.0 [get_ports rst_n]
set_max_delay [get_property [get_clocks core_clk] period] -from [get_ports rst_n]

# TAP and core_clk crossings
# The BIST start toggle enters u_start_sync, and busy and done enter the
# TAP's synchronizers. The status fields are held while done is low and are
# captured only once done has passed u_done_sync. One core_clk period bounds
# each of them and hold is not checked across the unrelated clocks.
set tap_from_core [get_pins {u_core/u_tap/u_busy_sync/stage1_q*/D u_core/u_tap/u_done_sync/stage1_q*/D
  u_core/u_tap/dr_shift_q*/D}]
set core_from_tap [get_pins {u_core/u_bist/u_start_sync/stage1_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to $tap_from_core
set_false_path -hold -from [get_clocks core_clk] -to $tap_from_core
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_from_tap
set_false_path -hold -from [get_clocks ring_clk] -to $core_from_tap
