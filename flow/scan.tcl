# Scan flops, swapped in ahead of the grid because scan_replace fails on IHP
# once the grid is built

source flow/setup.tcl
load_stage floorplan

set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

write_db $build/scan.odb
