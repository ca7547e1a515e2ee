# bist mode of release 1.3
source eco/sdc/bist.sdc

# SRAM bypass select, test_mode, 0 out of scan test
set_case_analysis 0 [get_pins {u_core/sram_bypass_root_*/X}]

# Input side's pointer reset
# mode_hold keeps u_fe_pointer_reset in reset through bist mode as it keeps
# the other input domain synchronizers, so no release reaches the input
# registers, which run on core_clk here. a_bist_held in nacalar_core checks it.
set_false_path -from [get_pins {u_core/u_clocks/u_fe_pointer_reset/stage2_q*/CLK}]
