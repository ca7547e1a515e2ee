# Placed design with one fault per floorplan rule, which scripts/check_floorplan.tcl must reject
# BUILD=build/flow openroad -exit tests/cases/floorplan_damage.tcl

read_db $::env(BUILD)/detail_place.odb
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

# A signal net routed on Metal2 through the keep-out, 30 um in from the core's
# south-east corner
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > 1 && [$net getWire] eq "NULL"} {
    break
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
set x [expr {[$core xMax] - 30 * $dbu}]
$encoder addPoint $x [expr {[$core yMin] + 20 * $dbu}]
$encoder addPoint $x [expr {[$core yMin] + 60 * $dbu}]
$encoder end
puts "Damage: Metal2 wire of [$net getName] in the keep-out"

# Signals allowed onto TopMetal1
$block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]

write_db $::env(BUILD)/damaged.odb
