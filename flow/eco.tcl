# Timing repair on the routed database, one mode at one corner
# MODE=shift CORNERS=fast REPAIR=hold openroad -exit flow/eco.tcl
# Each session starts from build/flow/eco.odb and writes it back with new and
# resized cells legally placed. flow/eco_route.tcl routes them afterwards.

source flow/setup.tcl
load_stage eco
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints sdc/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells sg13g2_IOPad*]

# Sign-off's parasitics of the routed database. Nets made by repair have
# none, and placement estimates can't be mixed with them (EST-0104), so hold
# keeps 30 ps in hand.
source flow/eco_parasitics.tcl
read_signoff_parasitics $corners 0
puts "ECO: $::env(REPAIR) in $::env(MODE) at $corners"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc footprint {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
remove_fillers
set before [footprint]

# A later round repairs setup with a margin, since the nets that earlier
# rounds made are timed without wire until they are routed (R6f: +0.218 ns
# in the session, -0.029 ns at sign-off).
set setup_margin 0.0
if {[info exists ::env(SETUP_MARGIN)]} {
  set setup_margin $::env(SETUP_MARGIN)
}

if {$::env(REPAIR) eq "setup"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
} elseif {$::env(REPAIR) eq "timing"} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
} elseif {$::env(REPAIR) eq "design"} {
  # Local fixes only
  # This round runs on a routed database, and what it makes is timed with no
  # wire until it is routed. repair_design rebuffered the BIST enable net to
  # eighteen SRAM pins blind in each round by hand and cost up to 0.9 ns
  # there (R6e to R6g), so the round only resizes drivers and puts buffers
  # beside the pins that are over.

  # Drivers of nets over their slew limit take the next buffer size. A logic
  # cell, which has no larger size in the library (R7: an o21ai_1 drove 222 fF
  # of routed wire to a boundary flop at 3.33 ns against 2.51), drives the
  # net through a buf_4 placed beside it.
  set next_size {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
    sg13g2_buf_8 sg13g2_buf_16}
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set upsized {}
  set buffered {}
  set seen {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
      continue
    }
    if {[dict exists $seen $pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      dict set seen [get_full_name $other] 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[dict exists $next_size $master] && [lsearch $upsized [$inst getName]] < 0} {
        replace_cell $cell [dict get $next_size $master]
        lappend upsized [$inst getName]
      } elseif {![dict exists $next_size $master] && [lsearch $upsized [$inst getName]] < 0
                && [[$inst getMaster] getType] eq "CORE"
                && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
        # Without -load_pins the net keeps its name and sign-off's parasitics
        # on the buffer's side, and the logic cell gets a new, short net.
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
          -location [lmap value [$inst getLocation] {expr {$value / 1000.0}}] \
          -buffer_name slew_eco -net_name slew_eco_net
        lappend upsized [$inst getName]
        lappend buffered [$inst getName]
      }
    }
  }
  puts "ECO: [expr {[llength $upsized] - [llength $buffered]}] buffers driving nets over their slew limit upsized, [llength $buffered] logic cells buffered"

  # Buffers still over their capacitance limit
  # A buf_1 or buf_2 takes buf_4, whose limit is four times higher.
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set resized 0
  set isolated 0
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name pin]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      continue
    }
    if {$pin eq "X" && [regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} {
      replace_cell [get_cells $name] sg13g2_buf_4
      incr resized
    } elseif {[[$inst getMaster] isBlock]} {
      # An SRAM output over its 64 fF drives the net through a buffer at the pin
      set net [get_nets -of_objects [sta::find_pin $name/$pin]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set box [[$inst findITerm $pin] getBBox]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
        -buffer_name macro_out_eco -net_name macro_out_eco_net
      incr isolated
    }
  }
  puts "ECO: $resized buffers over their capacitance limit resized, $isolated SRAM outputs buffered"

  # Clock pins far down their leaf
  # Sign-off limits clock slew to 150 ps at the typical corner, which was
  # about 205 ps at slow on R6's routed database, so each clock pin over
  # 190 ps at slow gets a buffer beside it. The nets to the out_clk pad stay
  # closed to repair.
  set slow_sinks {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */GATE_N]] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[get_property $pin slew_max] > 0.19 && ![$net isDoNotTouch]} {
      dict set slow_sinks [get_full_name $pin] $pin
    }
  }
  foreach pin [dict values $slow_sinks] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [lmap value [$inst getLocation] {expr {$value / 1000.0}}] \
      -buffer_name clkbuf_eco -net_name clknet_eco
  }
  puts "ECO: [dict size $slow_sinks] clock pins over 190 ps at the slow corner buffered"
} else {
  repair_timing -hold -hold_margin 0.03
}

# Legal places for new and resized cells only
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $build/eco.odb
