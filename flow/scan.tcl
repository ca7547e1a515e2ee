# Scan flops, swapped in ahead of the grid because scan_replace fails on IHP
# once the grid is built

source flow/setup.tcl
load_stage floorplan
set block [ord::get_db_block]

# The TAP's flops stay off the chains, so they are held for the swap.
set tap_flops {}
foreach inst [$block getInsts] {
  if {[string match u_core/u_tap/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend tap_flops $inst
    $inst setDoNotTouch 1
  }
}

set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

foreach inst $tap_flops {
  $inst setDoNotTouch 0
}
puts "Scan: [llength $tap_flops] TAP flops kept"

write_db $build/scan.odb
