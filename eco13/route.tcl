# Routing of release 1.3's changed nets
# The incremental global route gives new guides only to nets made since it
# started. An existing net that took new pins kept its old guides, so the
# detailed route reached the bypass cells off guide, and three write address
# nets of the FIFOs crossed an SRAM on Metal4 and ended with 249 shorts to
# its supply pins. Every changed net is therefore made again with its pins,
# as flow/eco_route.tcl does for new nets, before the incremental route ends.
rename global_route global_route_plain
proc global_route {args} {
  if {[lsearch $args -end_incremental] >= 0} {
    set block [ord::get_db_block]
    set remade 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} {
        continue
      }
      set name [$net getName]
      set type [$net getSigType]
      set held [$net isDoNotTouch]
      set iterms [$net getITerms]
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        error "ECO route: changed net $name has a port"
      }
      foreach iterm $iterms {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
      foreach iterm $iterms {
        $iterm connect $net
      }
      $net setDoNotTouch $held
      incr remade
    }
    puts "ECO route: $remade changed nets made again for new guides"
  }
  global_route_plain {*}$args
}
source flow/eco_route.tcl
