# Scan shift and capture of release 1.1
source sdc/test.sdc
source eco/sdc/tck.sdc

# BIST port select, low in test mode
set_case_analysis 0 [get_pins {u_core/u_tap/bist_select_q*/Q}]
