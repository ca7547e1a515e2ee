# Clocks derived from core_clk and the fe_clk pad, their interfaces and
# crossings, read in func and tap

# half_clk
# The divider half_divider_q toggles on every core_clk edge and reaches the
# half tree through u_half_mux. The clock is defined on the mux output, as
# the clock tree builder fails on one defined at the divider's own output.
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core/u_clocks/u_half_mux/u_mux/X]
set_clock_uncertainty -setup 0.45 [get_clocks half_clk]
set_clock_uncertainty -hold 0.05 [get_clocks half_clk]

# out_clk, forwarded from half_divider_q to its pad
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 \
  [get_ports out_clk]
set_clock_uncertainty -setup 0.45 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# fe_clk pad, forwarded by the front-end chips, through u_fe_mux
create_clock -name fe_clk -period 12.5 [get_ports fe_clk]
set_clock_uncertainty -setup 0.375 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fe_clk]

# Front-end ports, valid from 1.0 to 5.6 ns after fe_clk at its pad
set front_end [get_ports {fe1_data* fe2_data* fe3_data* fe4_data* fe5_data* fe6_data* fe7_data* fe8_data*}]
set_input_delay -clock fe_clk -max 5.6 $front_end
set_input_delay -clock fe_clk -min 1.0 $front_end

# Link: the receiver samples out_data on the next rising edge of out_clk
# with 6.8 ns of setup and no hold.
set_output_delay -clock out_clk -max 6.8 [get_ports out_data*]
set_output_delay -clock out_clk -min 0.0 [get_ports out_data*]

# Register ring pins against ring_clk at its pad
set_input_delay -clock ring_clk -max 45.0 [get_ports ring_din]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_din]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# Crossings between core_clk, fe_clk and ring_clk
# Each crossing below is bounded by one core_clk period, the shortest period
# of any clock pair that crosses, so the bits of a Gray pointer also land
# within one period of their source. Hold is not checked between these
# unrelated clocks.

# Gray FIFO pointers and running flags, through two-stage synchronizers
set core_from_fe [get_pins {u_core/u_fifo_read/g_write_pointer_sync*/stage1_q*/D
  u_core/u_fifo_read/u_write_running_sync/stage1_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fe_clk] -to $core_from_fe
set_false_path -hold -from [get_clocks fe_clk] -to $core_from_fe
set fe_from_core [get_pins {u_core/u_input/g_read_pointer_sync*/stage1_q*/D
  u_core/u_input/u_read_running_sync/stage1_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to $fe_from_core
set_false_path -hold -from [get_clocks core_clk] -to $fe_from_core

# Configuration ports: request and acknowledge toggles through synchronizers,
# and the held configuration and counter snapshots, which the far side loads
# only after the toggle has passed its synchronizer
set fe_from_ring [get_pins {u_core/u_fe_port/u_request_sync/stage1_q*/D
  u_core/u_fe_port/domain_config_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $fe_from_ring
set_false_path -hold -from [get_clocks ring_clk] -to $fe_from_ring
set ring_from_fe [get_pins {u_core/u_fe_port/u_acknowledge_sync/stage1_q*/D
  u_core/u_fe_port/ring_status_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fe_clk] -to $ring_from_fe
set_false_path -hold -from [get_clocks fe_clk] -to $ring_from_fe
set core_from_ring [get_pins {u_core/u_core_port/u_request_sync/stage1_q*/D
  u_core/u_core_port/domain_config_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_from_ring
set_false_path -hold -from [get_clocks ring_clk] -to $core_from_ring
set ring_from_core [get_pins {u_core/u_core_port/u_acknowledge_sync/stage1_q*/D
  u_core/u_core_port/ring_status_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_from_core
set_false_path -hold -from [get_clocks core_clk] -to $ring_from_core

# Soft resets from the control register into the reset synchronizers of the
# input, core and output domains
set soft_resets [get_pins {u_core/u_clocks/u_fe_reset/stage*_q*/RESET_B
  u_core/u_clocks/u_core_reset/stage*_q*/RESET_B u_core/u_clocks/u_half_reset/stage1_q*/RESET_B}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $soft_resets
set_false_path -hold -from [get_clocks ring_clk] -to $soft_resets

# BIST pins of the FIFOs' write ports
# Outside bist mode the BIST clock is gated off and its registers hold their
# reset values, so these paths between core_clk and fe_clk carry no change.
# They are bounded like the crossings above all the same.
set fe_from_bist [get_pins {u_core/u_fifo_bank/g_port*/u_macro/A_BIST_DIN* u_core/u_fifo_bank/g_port*/u_macro/A_BIST_ADDR*
  u_core/u_fifo_bank/g_port*/u_macro/A_BIST_WEN u_core/u_fifo_bank/g_port*/u_macro/A_BIST_REN
  u_core/u_fifo_bank/g_port*/u_macro/A_BIST_MEN
  u_core/u_fifo_bank/g_port*/u_compare_a/mismatch*/D u_core/u_fifo_bank/g_port*/u_compare_a/mismatch*/RESET_B}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to $fe_from_bist
set_false_path -hold -from [get_clocks core_clk] -to $fe_from_bist
set bist_from_fe [get_pins {u_core/u_bist/fail*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fe_clk] -to $bist_from_fe
set_false_path -hold -from [get_clocks fe_clk] -to $bist_from_fe
