# Parasitics of a routed stage, as build/flow/STAGE.spef
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing else. The kit's rules are
# nominal, and sign-off takes resistance and capacitance about 10% above them
# at the slow corner and below them at the fast one, so RC_FACTOR scales them.

source flow/setup.tcl
load_stage $::env(STAGE)
define_process_corner -ext_model_index 0 typical
set factor $::env(RC_FACTOR)
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(STAGE).spef
