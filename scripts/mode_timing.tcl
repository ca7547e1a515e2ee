# Worst slack by mode, corner and capture clock on a placed or clock-tree
# database, and with built trees the clock latency of each tree
# ODB=build/flow/cts.odb MODE=func CORNERS=slow openroad -exit scripts/mode_timing.tcl
# SPEF=FILE reads extracted parasitics in place of placement estimates

source flow/setup.tcl
read_db $::env(ODB)
source $::platform_dir/setRC.tcl
set mode $::env(MODE)
set corner [lindex $corners 0]
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
read_sdc sdc/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# One line for each clock that captures, and one for outputs that only a
# set_max_delay bounds
proc summary {side label paths} {
  set count 0
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  if {$worst ne ""} {
    puts [format "TIMING %-8s %-5s %-5s %-10s wns %8.3f tns %10.3f failing %5d" \
      $::mode $::corner $side $label $worst $total $count]
  }
}
foreach side {max min} {
  foreach clock [all_clocks] {
    summary $side [get_name $clock] [find_timing_paths -path_delay $side -to $clock \
      -group_path_count 100000 -endpoint_path_count 1]
  }
  set bounded {}
  foreach path [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000 \
      -endpoint_path_count 1] {
    if {[get_property $path endpoint_clock] eq ""} {
      lappend bounded $path
    }
  }
  summary $side outputs $bounded
}

# Slew, capacitance and fanout over their limits
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set report [utl::redirectStringEnd]
puts [format "ELECTRICAL %-8s %-5s pins over a limit %d" $mode $corner [regexp -all {VIOLATED} $report]]

# Late clock arrival at the registers of each tree, named by the tree's
# root net in the buffers that the tree builder adds
if {$::clock_tree_built} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    set tree other
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      regexp {(core_clk|fe_tree_clk|half_clk|ring_tree_clk|ring_clk|bist_clk)} \
        [get_full_name $driver] -> tree
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e6} {
      dict lappend arrivals $tree $arrival
    }
  }
  dict for {tree values} $arrivals {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "LATENCY %-8s %-5s %-14s registers %5d mean %6.3f min %6.3f max %6.3f" \
      $mode $corner $tree [llength $values] [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

if {[info exists ::env(PATHS)]} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $::env(PATHS)
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $::env(PATHS)
}
