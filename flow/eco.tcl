# Timing repair on the routed database, one mode at one corner
# MODE=shift CORNERS=fast REPAIR=hold openroad -exit flow/eco.tcl
# Each session starts from build/flow/eco.odb and writes it back with new and
# resized cells legally placed. flow/eco_route.tcl routes them afterwards.

source flow/setup.tcl
load_stage eco
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints sdc/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells sg13g2_IOPad*]

# Sign-off's parasitics of the routed database. Nets made by repair have
# none, and placement estimates can't be mixed with them (EST-0104), so hold
# keeps 30 ps in hand.
source flow/eco_parasitics.tcl
read_signoff_parasitics $corners 0
puts "ECO: $::env(REPAIR) in $::env(MODE) at $corners"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc footprint {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
remove_fillers
set before [footprint]

if {$::env(REPAIR) eq "setup"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.0 -skip_pin_swap
} else {
  repair_timing -hold -hold_margin 0.03
}

# Legal places for new and resized cells only
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $build/eco.odb
