# BIST mode of release 1.1
source sdc/bist.sdc
source eco/sdc/tck.sdc

# BIST port select, high in bist mode
set_case_analysis 1 [get_pins {u_core/u_tap/bist_select_q*/Q}]
