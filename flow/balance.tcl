# Clock tree balance for test mode
# In test mode core_clk reaches the core, fe, half and ring trees, and the
# registers on the scan ports hang on all four. Each tree's mean register
# latency from the core_clk pad is measured at the slow corner, and the
# shorter trees get delay cells at their roots until they match the longest.

source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints sdc/shift.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells sg13g2_IOPad*]
estimate_parasitics -placement

set register_clocks {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    dict set register_clocks [get_full_name $pin] 1
  }
}

# Registers below a net, through buffers and delay cells
proc tree_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[dict exists $::register_clocks [get_full_name $pin]]} {
        lappend registers $pin
      }
    }
  }
  return $registers
}

proc mean_latency {registers} {
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Tree roots: the core tree's buffers on the pad net, and each mux output
set pad_net [get_nets -of_objects [get_pins u_pad_core_clk/p2c]]
set roots {}
foreach pin [get_pins -of_objects $pad_net -filter "direction == input"] {
  if {![regexp {^u_core/u_clocks/} [get_full_name $pin]]} {
    dict lappend roots core $pin
  }
}
foreach tree {fe half ring} {
  set net [get_nets -of_objects [get_pins u_core/u_clocks/u_${tree}_mux/u_mux/X]]
  dict set roots $tree [get_pins -of_objects $net -filter "direction == input"]
}

proc tree_latency {tree} {
  set registers {}
  foreach pin [dict get $::roots $tree] {
    lappend registers {*}[tree_registers [get_nets -of_objects [get_pins -of_objects \
      [get_cells -of_objects $pin] -filter "direction == output"]]]
  }
  return [mean_latency $registers]
}

set latency {}
foreach tree {core fe half ring} {
  dict set latency $tree [tree_latency $tree]
  puts [format "Balance: %-4s tree %.3f ns before" $tree [dict get $latency $tree]]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]

# Delay cells one at a time in front of the tree's root buffers: a long one
# while 0.8 ns or more is missing, a short one from 0.4 ns and a buffer from
# 0.15 ns. They sit at the first root buffer and move only to legal sites.
set steps {sg13g2_dlygate4sd3_1 0.8 sg13g2_dlygate4sd1_1 0.4 sg13g2_buf_4 0.15}
foreach tree {core fe half ring} {
  foreach {cell threshold} $steps {
    while {$target - [dict get $latency $tree] > $threshold} {
      set loads [dict get $roots $tree]
      set first [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
      set location [lmap value [$first getLocation] {expr {$value / 1000.0}}]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] \
        -load_pins $loads -location $location -buffer_name balance_$tree -net_name balance_${tree}_net
      estimate_parasitics -placement
      dict set latency $tree [tree_latency $tree]
    }
  }
  puts [format "Balance: %-4s tree %.3f ns after, target %.3f" $tree [dict get $latency $tree] $target]
}

detailed_placement
check_placement -verbose
write_db $build/cts.odb
