# Spare gates and their ties kept out of repair, once routed
# Spare flops stay free, as they sit on clock trees and scan chains.
read_db $::env(BUILD)/eco_routed.odb
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *sdfrbpq* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "ECO: $held spare gates and ties set dont_touch"
write_db $::env(BUILD)/eco_routed.odb
