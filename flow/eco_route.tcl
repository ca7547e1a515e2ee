# Routing of the nets that the timing repair changed

source flow/setup.tcl
load_stage eco
set block [ord::get_db_block]

set lap_start [clock seconds]
proc lap {step} {
  set now [clock seconds]
  puts [format "ECO route: %s took %d s" $step [expr {$now - $::lap_start}]]
  set ::lap_start $now
}

# Pins of each net, with the master, place and orientation of their cells
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Nets whose pins differ from the routed database are rerouted, and only
# they. Incremental global routing keeps every other net's guides as they
# are. A changed net is marked for it by taking one pin off and back on. A
# net that repair made is unknown to it, and was left without guides and
# wires on R5 (90 nets), so such a net is made again here with its pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
lap "guides"

set base eco_base
if {[info exists ::env(ECO_BASE)]} {
  set base $::env(ECO_BASE)
}
set routed [odb::read_db [odb::dbDatabase_create] $build/$base.odb]
set old [net_pins [[$routed getChip] getBlock]]
set new [net_pins $block]
set touched 0
set created 0
dict for {name pins} $new {
  if {[dict exists $old $name] && [dict get $old $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[dict exists $old $name]} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  } else {
    set type [$net getSigType]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr created
  }
  incr touched
}
puts "ECO route: $touched nets changed since routing, $created of them new"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
lap "global route"

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The first route spent its last 40 minutes in passes over two Metal2
# markers that no pass removed, so the repair route stops after 16.
set route_arguments [list -output_drc $build/eco_drc.rpt -verbose 1 -droute_end_iter 16]
detailed_route {*}$route_arguments
lap "detailed route"
set rounds 0
while {[check_antennas] > 0 && $rounds < 4} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  check_placement -verbose
  detailed_route {*}$route_arguments
  incr rounds
  lap "antenna round $rounds"
}
filler_placement $fillers
check_placement -verbose
global_connect

# Results
check_antennas -report_file $build/eco_antennas.rpt
set markers 0
set report [open $build/eco_drc.rpt]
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
puts "ECO route: $markers router DRC markers, [llength $unrouted] unrouted nets, $rounds antenna rounds"

write_db $build/eco_routed.odb
write_def $build/6_final.def
if {[llength $unrouted] > 0} {
  error "nets without wires: [lrange $unrouted 0 9]"
}
