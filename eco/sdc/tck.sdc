# TAP additions of release 1.1, in every mode

# test_mode's clear
# rst_n low with tms high clears test_mode at once, with TCK stopped. The
# clear's end is not checked against TCK: while the clear is active every
# other TAP register is in reset, so the register's next state is its
# cleared value (assertion a_test_mode_clear_settled in nacalar_tap).
set_false_path -hold -from [get_ports tms] -to [get_pins {u_core/u_tap/test_mode_q*/RESET_B}]

# tdo's board load
# tdo drives the next chip's tdi on the module hybrid or its test connector,
# and the specification limits give it a load of its own, 5 pF, in place of
# the 10 pF of sdc/board.sdc, which is the output link's. The pad,
# sg13g2_IOPadTriOut30mA, is characterized to 10 pF with its own pin
# capacitance (0.345 pF) inside that load.
set_load 5.0 [get_ports tdo]
