# Detailed placement, setup repair, legality and supply connections

source flow/setup.tcl
load_stage global_place
read_constraints $::env(SDC)

set_dont_use [get_lib_cells sg13g2_IOPad*]
detailed_placement

# Setup repair at the slow corner, then legal places for what it changed
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Every supply pin on a supply net, and both grids in one piece
global_connect
check_supplies

write_db $build/detail_place.odb
