# shift mode of release 1.3
source eco/sdc/shift.sdc

# SRAM bypass select, test_mode, 1 in scan test
set_case_analysis 1 [get_pins {u_core/sram_bypass_root_*/X}]
