# Global placement and electrical repair

source flow/setup.tcl
load_stage pdn
read_constraints $::env(SDC)
check_constraints

# Repair leaves the pads and the board side of every pad alone.
set_dont_use [get_lib_cells sg13g2_IOPad*]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# Timing-driven placement stays off with scan flops in, the setting under which
# scan insertion on IHP is known to work.
global_placement -density 0.55 -routability_driven

estimate_parasitics -placement
repair_design

write_db $build/global_place.odb
