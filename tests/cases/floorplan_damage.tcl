# Placed design with one fault per floorplan rule, which scripts/check_floorplan.tcl must reject

read_db build/flow/detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Core narrowed by a tenth: no longer square, utilization off target
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMax] - ([$core xMax] - [$core xMin]) / 10}] [$core yMax]]

# fe_clk swapped with the first pad of port 5, so west and north disagree
proc pad_of {port} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] eq $port} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
          return [$iterm getInst]
        }
      }
    }
  }
}
set west [pad_of fe_clk]
set north [pad_of {fe5_data[0]}]
$west setPlacementStatus PLACED
$north setPlacementStatus PLACED
set west_place [list [$west getOrient] {*}[$west getLocation]]
$west setOrient [$north getOrient]
$west setLocation {*}[$north getLocation]
$north setOrient [lindex $west_place 0]
$north setLocation {*}[lrange $west_place 1 2]

# FIFO of port 5 turned pins up
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_256x32_* [[$inst getMaster] getName]] &&
      [string match {*\[4\\\]*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}

# A cell moved into the keep-out, south-east corner of the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    $inst setLocation [expr {[$core xMax] - 20 * $dbu}] [expr {[$core yMin] + 10 * $dbu}]
    break
  }
}

# Signals allowed onto TopMetal1
$block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]

write_db build/flow/damaged.odb
