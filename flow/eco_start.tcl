# The routed database with plain names, as the ECO's starting point

source flow/setup.tcl
load_stage route
source flow/eco_parasitics.tcl
plain_names
write_db $build/eco_base.odb
