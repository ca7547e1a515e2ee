# Global and detailed routing, antenna repair and filler cells

source flow/setup.tcl
load_stage $::env(ROUTE_FROM)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells sg13g2_IOPad*]

# Elapsed time of each step, for the run records
set lap_start [clock seconds]
proc lap {step} {
  set now [clock seconds]
  puts [format "Route: %s took %d s" $step [expr {$now - $::lap_start}]]
  set ::lap_start $now
}

# Tracks on the cells' pin grid, where the floorplan left none
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[$block findTrackGrid [$tech findLayer $layer]] eq "NULL"} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
}

# Global route
# Detailed routing slows down where Metal2 is crowded with pin access, so
# global routing leaves Metal2 the most room. Derating it by 0.65 and Metal3
# by 0.5 sent nets on detours, with 11% more wire than 0.5 and 0.4 and no
# faster a route.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose
lap "global route"

# Repair on global-route parasitics
# Cells were sized against placement estimates, and the crossbar nets of the
# sorter take detours that those estimates miss. Design rules first, then
# setup at the slow corner; hold is left to the routed database, one corner
# and mode at a time.
proc relegalize {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# Antenna diodes come after this repair and load its nets further, so slew
# and capacitance keep a margin here (R4: a buf_1 with 400 um of wire and
# five diodes reached 1.745 ns at an SRAM's BIST address pins).
repair_design -slew_margin 30 -cap_margin 20
relegalize
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -verbose
relegalize
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_connect
lap "repair"

# Antennas, by the technology LEF's ratios with 30% in hand
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
lap "antenna repair"

# Filler cells without decap
# Decap cells break M1.b in the kit's deck. Placed before detailed routing,
# plain fill cells route clean.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
write_db $build/route_global.odb

# Detailed route
set route_arguments [list -output_drc $build/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
lap "detailed route"

# Antennas left by detailed routing get diodes and one more pass of the
# router. The fillers make room for the diodes and come back afterwards.
set rounds 0
while {[check_antennas] > 0 && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  filler_placement $fillers
  check_placement -verbose
  detailed_route {*}$route_arguments
  incr rounds
  lap "antenna round $rounds"
}

# Supply pins of the new cells
global_connect

# Results
check_antennas -report_file $build/route_antennas.rpt
set markers 0
set report [open $build/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} &&
      [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "Routing: $markers router DRC markers, [llength $unrouted] unrouted nets, $rounds antenna rounds after detailed routing"

write_db $build/route.odb
write_def $build/route.def
if {[llength $unrouted] > 0} {
  error "nets without wires: [lrange $unrouted 0 9]"
}
