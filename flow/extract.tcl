# Parasitics of a routed stage, as build/flow/STAGE.spef
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing else. The kit's rules are
# nominal, and sign-off takes their capacitance 12% higher at the slow corner
# and 12% lower at the fast one, so CAP_FACTOR scales it.

source flow/setup.tcl
load_stage $::env(STAGE)
define_process_corner -ext_model_index 0 typical
set factor $::env(CAP_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(STAGE).spef
