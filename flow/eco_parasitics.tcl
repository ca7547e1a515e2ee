# Sign-off's extraction of the routed database, read as sign-off reads it
package require json

set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Sign-off writes '|' as the hierarchy divider, so a '/' in a name stays part
# of the flat name, as in the database. Read with '/', the escaped names of
# the kept modules lose their pins (STA-1651) and their nets stay unannotated.
# The tree builder escapes the slashes in the names it makes under a kept
# module, and sign-off's export writes them plain, as we do here.
proc plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "ECO: $renamed names with escaped slashes written plain"
}

proc read_signoff_parasitics {corners {strict 1}} {
  foreach corner $corners {
    set spef $::env(SIGNOFF_PARASITICS)/[dict get $::signoff_corners $corner].spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    utl::redirectStringBegin
    read_spef -corner $corner $spef
    set log [utl::redirectStringEnd]
    sta::set_path_divider /
    puts "ECO: [regexp -all {STA-16[0-9][0-9]} $log] warnings reading $spef"
    if {$strict && [regexp {STA-16[0-9][0-9]} $log]} {
      puts -nonewline $log
      error "$spef does not match the database"
    }
  }
  if {!$strict} {
    return
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "cannot read report_parasitic_annotation"
  }

  # Chip ports, the pads' board side, the tree builder's dummy loads and the
  # open outputs of spare cells have no routed wire on their nets, in
  # sign-off's extraction as well.
  set missing {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} {
      continue
    }
    if {[get_ports -quiet $pin] ne "" || [string match */pad $pin] || [string match clkload* $pin]
        || [string match spare_* $pin]} {
      continue
    }
    lappend missing $pin
  }
  puts "ECO: $count drivers without parasitics, [llength $missing] of them on routed nets"
  if {[llength $missing] > 0} {
    error "nets without parasitics after reading sign-off's extraction: [lrange $missing 0 9]"
  }
}
