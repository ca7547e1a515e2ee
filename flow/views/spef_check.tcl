# SPEF read back onto the hand-off netlist in sta
# make counts the reader's warnings in the log, where any name that matches
# nothing in the netlist shows up.

source flow/views/corner.tcl
read_verilog $::env(NETLIST)
link_design nacalar_cic
read_spef $::env(SPEF)
report_parasitic_annotation
