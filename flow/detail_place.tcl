# Detailed placement, legality and supply connections

source flow/setup.tcl
load_stage global_place
set block [ord::get_db_block]

detailed_placement
optimize_mirroring
check_placement -verbose

# Every supply pin on a supply net, and both grids in one piece
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "supply pins left unconnected: [lrange $floating 0 9]"
}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  check_power_grid -net $net
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  if {[regexp {PSM-00(38|39|69)} $report]} {
    error "$net grid is not connected everywhere"
  }
}

write_db $build/detail_place.odb
