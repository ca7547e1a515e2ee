# Clock trees from the pads and the test muxes

source flow/setup.tcl
load_stage detail_place
read_constraints $::env(SDC)
set_dont_use [get_lib_cells sg13g2_IOPad*]
set block [ord::get_db_block]

proc net_of {pin} {
  return [get_full_name [get_nets -of_objects [get_pins $pin]]]
}

# Core tree root
# The core_clk pad feeds the three test muxes and the divider directly, and
# the core tree from its root buffer beside them. Left to itself, the tree
# builder hangs the mux inputs on leaves of the core tree, 1.7 ns down, so
# they stay off the pad net while the trees are built.
set muxes {u_core/u_clocks/u_fe_mux/u_mux u_core/u_clocks/u_half_mux/u_mux u_core/u_clocks/u_ring_mux/u_mux}
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set direct {}
foreach iterm [$pad_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_core/u_clocks/(u_(fe|half|ring)_mux/u_mux|half_divider_q.*)$} $name]} {
    lappend direct $iterm
  }
}
if {[llength $direct] != 4} {
  error "expected three mux inputs and the divider on the core_clk pad, found [llength $direct]"
}
foreach iterm $direct {
  $iterm disconnect
}

# Trees from the core root, the three muxes, the BIST clock gate and the
# ring_clk pad, which feeds the TAP and u_ring_mux. Liberty's fanout limit of
# 8 binds clock nets too, so leaf clusters hold at most eight sinks. With
# buf_16 in the list every level took it, and the trees were 7% of the cell
# area.
set tree_nets [list [$pad_net getName] [net_of u_core/u_bist/u_gate/u_gate/GCLK] \
  [net_of u_pad_ring_clk/p2c]]
foreach mux $muxes {
  lappend tree_nets [net_of $mux/X]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 100 -repair_clock_nets

# Clock fanout
# The tree builder can leave a root with more than eight loads, the kit's
# limit, on a small tree. Such loads are split over buffers of eight.
foreach buffer [get_cells clkbuf_*] {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 8} {
    continue
  }
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins [lrange $loads $first [expr {$first + 7}]] \
      -buffer_name clkbuf_split -net_name clkbuf_split_net
  }
}

# SRAM clock pins
# The tree builder hangs up to four SRAM clock pins on one leaf buffer
# anywhere in the core, which gave nets of 600 to 1,500 um and slews up to
# 330 ps at the pins. A smaller macro cluster stopped it with ODB-0372 on the
# core_clk pad. Each port's clock and BIST clock pins get a buffer of their
# own beside them instead.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach port {A B} {
    set iterm [$inst findITerm ${port}_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pins {}
    foreach pin_name [list ${port}_CLK ${port}_BIST_CLK] {
      if {[[$inst findITerm $pin_name] getNet] eq $net} {
        lappend pins [sta::find_pin [string map {\\ {}} [$inst getName]/$pin_name]]
      }
    }
    if {[llength [$net getITerms]] <= [llength $pins] + 1} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location $location -buffer_name clkbuf_sram -net_name clknet_sram
    incr sram_buffers
  }
}
puts "CTS: $sram_buffers SRAM clock ports buffered"

# Core trunk
# The tree builder puts the core root buffer amid its sinks, over 1 mm from
# the muxes, and the pad drove that wire itself with a slew of 200 ps at the
# divider. A buffer beside the muxes now drives the trunk.
set fe_mux [$block findInst u_core/u_clocks/u_fe_mux/u_mux]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$pad_net getName]] \
  -load_pins [get_pins -of_objects [get_nets [$pad_net getName]] -filter "direction == input"] \
  -location [lmap value [$fe_mux getLocation] {expr {$value / 1000.0}}] \
  -buffer_name clkbuf_core_trunk -net_name clknet_core_trunk

foreach iterm $direct {
  $iterm connect $pad_net
}

# Lockup latches
# The tree builder does not take a latch enable as a sink, so each lockup
# latch was left on its tree's root net with a 450 ps slew. It joins the leaf
# net of the flop before it, whose clock it follows anyway.
set moved 0
set crowded 0
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]] || [$latch findITerm GATE_N] eq "NULL"} {
    continue
  }
  set driver [[[$latch findITerm D] getNet] getFirstOutput]
  set steps 0
  while {$driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL" && $steps < 8} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    incr steps
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
    error "no flop found ahead of lockup latch [$latch getName]"
  }
  set leaf [[[$driver getInst] findITerm CLK] getNet]
  set gate [$latch findITerm GATE_N]
  if {[$gate getNet] eq $leaf} {
    continue
  }

  # A full leaf passes the latch to the net one buffer up
  set target $leaf
  if {[loads $leaf] >= 8} {
    set buffer [[$leaf getFirstOutput] getInst]
    if {[$buffer findITerm A] ne "NULL" && [loads [[$buffer findITerm A] getNet]] < 8} {
      set target [[$buffer findITerm A] getNet]
    } else {
      incr crowded
    }
  }
  $gate disconnect
  $gate connect $target
  incr moved
}
puts "CTS: $moved lockup latches moved to the clock of the flop before them, $crowded onto a full leaf"

# Divider outputs
# half_divider_q drives u_half_mux, its own inverter and, through the
# out_clk pad, the forwarded clock. Its scan output gets a buffer of its own,
# and the nets from the divider to the pad are closed to repair: a hold
# buffer there, fitted for the scan hop, would move out_clk against out_data.
set divider [get_full_name [get_cells -of_objects [get_pins u_core/u_clocks/half_divider_q*/Q]]]
set divider_net [[[$block findInst $divider] findITerm Q] getNet]
set pad_pin [[$block findInst u_pad_out_clk] findITerm c2p]
set forward_nets {}
set net [$pad_pin getNet]
while {1} {
  lappend forward_nets $net
  set driver [[$net getFirstOutput] getInst]
  if {[$driver getName] eq $divider} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
set scan_loads {}
foreach net $forward_nets {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SCD" ||
        [string match sg13g2_dl* [$master getName]])} {
      $iterm disconnect
      $iterm connect $divider_net
      lappend scan_loads [sta::find_pin [string map {\\ {}} \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
}
if {[llength $scan_loads] > 0} {
  insert_buffer -buffer_cell sg13g2_buf_1 \
    -net [get_nets -of_objects [get_pins u_core/u_clocks/half_divider_q*/Q]] \
    -load_pins $scan_loads -buffer_name divider_scan -net_name divider_scan_net
}
foreach net $forward_nets {
  $net setDoNotTouch 1
}

# Clock pins far down a long net
# The tree builder leaves some registers on branch nets hundreds of um from
# their driver, and the divider and its lockup latch sit 500 um from the
# core_clk pad, with slews up to 340 ps at the slow corner. Each clock pin
# still over 150 ps on placement estimates gets a buffer beside it.
# Registers at the chip's ports are left on their leaves, since a buffer of
# their own made them late against the other port registers of their clock
# (0.78 ns of port skew in capture on run R5).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] in {D SCD}} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "CTS: [dict size $port_registers] port registers keep their leaves"
set slow_sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */GATE_N]] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  if {[get_property $pin slew_max] > 0.15 && ![$net isDoNotTouch]} {
    dict set slow_sinks [get_full_name $pin] $pin
  }
}
foreach pin [dict values $slow_sinks] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [lmap value [$inst getLocation] {expr {$value / 1000.0}}] \
    -buffer_name clkbuf_sink -net_name clknet_sink
}
puts "CTS: [dict size $slow_sinks] clock pins over 150 ps at the slow corner buffered"

detailed_placement

write_db $build/cts.odb
