# Capacitance of the scan enable tree, which shift and capture time from
# release 1.1 on
# A buf_1 or buf_2 of the tree over its limit in shift at the slow corner
# takes buf_4 in its own place; release 1.0's repair saw the tree held
# constant. Timed on sign-off's parasitics of the repaired database.

source flow/setup.tcl
load_stage eco
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints sdc/shift.sdc
set_propagated_clock [all_clocks]
source flow/eco_parasitics.tcl
read_signoff_parasitics $corners 0
remove_fillers

utl::redirectStringBegin
report_check_types -max_capacitance -violators
set report [utl::redirectStringEnd]
set resized {}
foreach line [split $report \n] {
  if {![regexp {^\s*(\S+)/X\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]] || [lsearch $resized $name] >= 0} {
    continue
  }
  replace_cell [get_cells $name] sg13g2_buf_4
  lappend resized $name
}
puts "ECO: [llength $resized] scan enable buffers over their capacitance limit take buf_4: $resized"

# The resized cells only may move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch $resized [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $build/eco.odb
