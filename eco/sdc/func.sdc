# Functional mode of release 1.1
source sdc/func.sdc
source eco/sdc/tck.sdc

# BIST port select, low in operation
set_case_analysis 0 [get_pins {u_core/u_tap/bist_select_q*/Q}]
