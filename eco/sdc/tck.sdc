# TAP additions of release 1.1, in every mode

# test_mode's clear
# rst_n low with tms high clears test_mode at once, with TCK stopped. The
# clear's end is not checked against TCK: while the clear is active every
# other TAP register is in reset, so the register's next state is its
# cleared value (assertion a_test_mode_clear_settled in nacalar_tap).
set_false_path -hold -from [get_ports tms] -to [get_pins {u_core/u_tap/test_mode_q*/RESET_B}]
