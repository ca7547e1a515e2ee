# Copy of a database with delay cells that scripts/hold_share must reject:
# FAULT=share names them as hold repair does, until they pass 8% of the cell
# area, and FAULT=naming gives a few of them a name that no repair step uses
# FAULT=share ODB=build/flow/detail_place.odb DAMAGED=hold_damaged.odb openroad -exit tests/cases/hold_share_damage.tcl

read_db $::env(ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set block [ord::get_db_block]
set fault $::env(FAULT)

# Standard-cell area before the damage, in database units
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Delay cells on the outputs of logic cells
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {double([$delay getWidth]) * [$delay getHeight]}]
switch $fault {
  share {
    set name hold
    set count [expr {int(ceil(0.09 * $cell_area / 0.91 / $delay_area))}]
  }
  naming {
    set name slow
    set count 10
  }
}
set nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "SIGNAL" && $driver ne "NULL" && [$net getITermCount] > 1 &&
      [[[$driver getInst] getMaster] isCore] && [regexp {^[A-Za-z0-9_]+$} [$net getName]]} {
    lappend nets [$net getName]
  }
}

# A net that comes round again gets a chain of them
for {set added 0} {$added < $count} {incr added} {
  insert_buffer -buffer_cell [$delay getName] -net [lindex $nets [expr {$added % [llength $nets]}]] \
    -buffer_name $name -net_name ${name}_net
}
puts "Damage: $added delay cells named $name<N>"

write_db $::env(DAMAGED)
