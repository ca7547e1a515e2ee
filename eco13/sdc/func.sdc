# func mode of release 1.3
source eco/sdc/func.sdc

# SRAM bypass select, test_mode, 0 out of scan test
set_case_analysis 0 [get_pins {u_core/sram_bypass_root_*/X}]


# FIFO pointer reset synchronizers
# Both soft resets and mode_hold enter them from ring_clk, as they enter the
# other domains' synchronizers, and are bounded the same way.
set pointer_resets [get_pins {u_core/u_clocks/u_fe_pointer_reset/stage*_q*/RESET_B
  u_core/u_clocks/u_core_pointer_reset/stage*_q*/RESET_B}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $pointer_resets
set_false_path -hold -from [get_clocks ring_clk] -to $pointer_resets
