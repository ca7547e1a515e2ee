# Cell count, cell area, utilization and buffers of a stage's database
# ODB=build/flow/cts.odb openroad -exit scripts/stage_figures.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [lindex [split [$inst getName] /] end]
  set group logic
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match balance_* $name]} {
    set group clock_tree
  } elseif {[string match hold* $name]} {
    set group hold
  } elseif {[regexp {^(rebuffer|split|place|fanout|wire|max_cap|max_length|input|output)[0-9]} $name]} {
    set group repair
  }
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
  }
  dict set groups $group [expr {[dict get $groups $group] + $area}]
}
puts [format "FIGURES cells %d cell_area_um2 %.0f utilization_pct %.1f" $cells $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {group area} $groups {
  puts [format "FIGURES %s_area_um2 %.0f share_pct %.1f" $group $area [expr {100.0 * $area / $cell_area}]]
}
