# tap mode of release 1.3
source eco/sdc/tap.sdc

# SRAM bypass select, test_mode, 0 out of scan test
set_case_analysis 0 [get_pins {u_core/sram_bypass_root_*/X}]
