# Scan chains stitched by placement, with lockup latches between clock trees

# Pad signal pin of a top port (p2c for inputs, c2p for outputs)
proc scan_pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "scan: no pad cell on $port"
}

proc scan_driver {net} {
  return [$net getFirstOutput]
}

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock tree of a clock pin's net: walks back through buffers, inverters and
# clock gates to a tree root
proc scan_clock_tree {net} {
  global scan_tree_of
  set path {}
  while {![info exists scan_tree_of($net)]} {
    lappend path $net
    set driver [scan_driver $net]
    if {$driver eq "NULL" || [llength $path] > 64} {
      error "scan: clock net [$net getName] reaches no tree root"
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "scan: clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach walked $path {
    set scan_tree_of($walked) $scan_tree_of($net)
  }
  return $scan_tree_of($net)
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Lowest cost over every assignment of chains to bands
proc scan_best_assignment {cost chains bands} {
  if {[llength $chains] == 0} {
    return [list 0 {}]
  }
  set chain [lindex $chains 0]
  set best {}
  foreach band $bands {
    lassign [scan_best_assignment $cost [lrange $chains 1 end] [lsearch -all -inline -not -exact $bands $band]] rest assignment
    set total [expr {[dict get $cost $chain $band] + $rest}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total [concat [list $chain $band] $assignment]]
    }
  }
  return $best
}

proc stitch_scan_chains {{chain_file ""}} {
  global scan_tree_of
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  if {$chain_file eq ""} {
    set chain_file [file join $::env(BUILD) scan_chains.txt]
  }
  set chain_count 8

  # Clock tree roots
  array unset scan_tree_of
  set scan_tree_of([scan_pad_net core_clk p2c]) core
  set scan_tree_of([scan_pad_net ring_clk p2c]) tap
  foreach {tree mux} {fe u_fe_mux half u_half_mux ring u_ring_mux} {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match */u_clocks/$mux/u_mux [$inst getName]]} {
        set scan_tree_of([[$inst findITerm X] getNet]) $tree
        set found 1
      }
    }
    if {!$found} {
      error "scan: no clock mux $mux"
    }
  }

  # Scan flops and their trees
  # The TAP keeps plain flops, and any other plain flop means scan_replace missed it.
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[string match u_core/u_tap/* $name]} {
      continue
    }
    if {[$master findMTerm SCD] eq "NULL"} {
      lappend plain $name
      continue
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL" || [[$inst findITerm SCE] getNet] ne "NULL"} {
      error "scan: $name is already stitched"
    }
    set tree [scan_clock_tree [[$inst findITerm CLK] getNet]]
    if {$tree eq "tap"} {
      error "scan: $name outside the TAP runs on the TAP's clock"
    }
    set tree_of($name) $tree
    set inst_of($name) $inst
    lappend flops $name
  }
  if {[llength $plain] > 0} {
    error "scan: [llength $plain] flops outside the TAP have no scan twin, such as [lindex $plain 0]"
  }

  # Synchronizers
  # A first stage is stitched straight into its second stage, whose data pin
  # it already feeds, so no stage but the last ever feeds a foreign flop and
  # no chain ends on a first stage.
  set group_of {}
  foreach name $flops {
    if {![regexp {^(.*)/stage1_q(\$.*)?$} $name -> parent]} {
      continue
    }
    set members [list $name]
    set current $name
    while 1 {
      set q [[$inst_of($current) findITerm Q] getNet]
      set next {}
      if {$q ne "NULL"} {
        foreach iterm [$q getITerms] {
          set sink [[$iterm getInst] getName]
          if {[[$iterm getMTerm] getName] eq "D" && [info exists tree_of($sink)]
              && [string first $parent/ $sink] == 0} {
            lappend next $sink
          }
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set current [lindex $next 0]
      lappend members $current
    }
    if {[llength $members] < 2} {
      error "scan: synchronizer $name has no second stage"
    }
    dict set group_of $name $members
  }

  # Chain ends
  # Chain k starts on the input register of fek_data[0] and ends on the link
  # register of out_data[k-1], so in shift the port paths see the same
  # registers as in function. scan_out[k-1] is the tie that the top's output
  # mux selects in test mode.
  for {set k 1} {$k <= $chain_count} {incr k} {
    set scan_in($k) [scan_pad_net fe${k}_data\[0\] p2c]
    set first($k) {}
    foreach iterm [$scan_in($k) getITerms] {
      set sink [[$iterm getInst] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [info exists tree_of($sink)] && ![dict exists $group_of $sink]} {
        lappend first($k) $sink
      }
    }
    set first($k) [expr {[llength $first($k)] == 1 ? [lindex $first($k) 0] : ""}]

    set cone_nets [list [scan_pad_net out_data\[[expr {$k - 1}]\] c2p]]
    set last($k) {}
    set tie($k) {}
    for {set depth 0} {$depth < 4} {incr depth} {
      set next_nets {}
      foreach net $cone_nets {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match *tie* [[$inst getMaster] getName]]} {
          lappend tie($k) $net
        } elseif {[info exists tree_of($name)]} {
          lappend last($k) $name
        } elseif {![[$inst getMaster] isSequential]} {
          foreach iterm [scan_signal_inputs $inst] {
            lappend next_nets [$iterm getNet]
          }
        }
      }
      set cone_nets $next_nets
    }
    if {[llength $tie($k)] != 1} {
      error "scan: out_data\[[expr {$k - 1}]\] has no tied scan_out input in its test mux"
    }
    set last($k) [expr {[llength $last($k)] == 1 ? [lindex $last($k) 0] : ""}]
    if {[dict exists $group_of $last($k)]} {
      set last($k) {}
    }
  }

  # Units to order: single flops and whole synchronizers, ends set aside
  set pinned {}
  for {set k 1} {$k <= $chain_count} {incr k} {
    foreach name [list $first($k) $last($k)] {
      if {$name ne ""} {
        lappend pinned $name
      }
    }
  }
  set in_group {}
  dict for {head members} $group_of {
    foreach member [lrange $members 1 end] {
      dict set in_group $member 1
    }
  }
  set units {}
  foreach name $flops {
    if {[dict exists $in_group $name] || $name in $pinned} {
      continue
    }
    set members [list $name]
    if {[dict exists $group_of $name]} {
      set members [dict get $group_of $name]
    }
    foreach member $members {
      if {$tree_of($member) ne $tree_of($name)} {
        error "scan: synchronizer $name spans two clock trees"
      }
    }
    set entry [scan_center $inst_of($name)]
    set exit [scan_center $inst_of([lindex $members end])]
    lappend units [list $members $tree_of($name) $entry $exit]
  }

  # Bands
  # Units are cut into eight bands of equal flop count from north to south.
  # Each band is swept in columns from west to east, and a windowed nearest
  # neighbour walk along the sweep keeps flops of one tree together, so that
  # few lockup latches are needed.
  set units [lsort -decreasing -integer -index {2 1} $units]
  set free_flops 0
  foreach unit $units {
    incr free_flops [llength [lindex $unit 0]]
  }
  set core [$block getCoreArea]
  set column_width [expr {20 * $dbu}]
  set window 256
  set tree_penalty [expr {200 * $dbu}]
  set start 0
  set taken 0
  for {set band 0} {$band < $chain_count} {incr band} {
    set target [expr {round(double($free_flops) * ($band + 1) / $chain_count)}]
    set members {}
    while {$start < [llength $units] && ($taken < $target || $band == $chain_count - 1)} {
      set unit [lindex $units $start]
      lappend members $unit
      incr taken [llength [lindex $unit 0]]
      incr start
    }

    set sweep {}
    foreach unit $members {
      lassign [lindex $unit 2] x y
      set column [expr {($x - [$core xMin]) / $column_width}]
      lappend sweep [list $column [expr {$column % 2 ? -$y : $y}] $unit]
    }
    set remaining [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $sweep]] {
      lindex $item 2
    }]

    set order [list [lindex $remaining 0]]
    set remaining [lrange $remaining 1 end]
    while {[llength $remaining] > 0} {
      set current [lindex $order end]
      set best_cost -1
      set best_index 0
      set index 0
      foreach unit [lrange $remaining 0 [expr {$window - 1}]] {
        set cost [scan_distance [lindex $current 3] [lindex $unit 2]]
        if {[lindex $unit 1] ne [lindex $current 1]} {
          set cost [expr {$cost + $tree_penalty}]
        }
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_cost $cost
          set best_index $index
        }
        incr index
      }
      lappend order [lindex $remaining $best_index]
      set remaining [lreplace $remaining $best_index $best_index]
    }
    set band_order($band) $order
  }

  # Chains to bands
  # The assignment that shortens the wires from each chain's input register
  # into its band and from the band to its output register wins.
  set cost {}
  for {set k 1} {$k <= $chain_count} {incr k} {
    for {set band 0} {$band < $chain_count} {incr band} {
      set head [lindex $band_order($band) 0 2]
      set tail [lindex $band_order($band) end 3]
      set wire 0
      if {$first($k) ne ""} {
        set wire [scan_distance [scan_center $inst_of($first($k))] $head]
      }
      if {$last($k) ne ""} {
        incr wire [scan_distance $tail [scan_center $inst_of($last($k))]]
      }
      dict set cost $k $band $wire
    }
  }
  set chains {}
  set bands {}
  for {set k 1} {$k <= $chain_count} {incr k} {
    lappend chains $k
    lappend bands [expr {$k - 1}]
  }
  set assignment [lindex [scan_best_assignment $cost $chains $bands] 1]

  for {set k 1} {$k <= $chain_count} {incr k} {
    set chain($k) {}
    if {$first($k) ne ""} {
      lappend chain($k) $first($k)
    }
    foreach unit $band_order([dict get $assignment $k]) {
      lappend chain($k) {*}[lindex $unit 0]
    }
    if {$last($k) ne ""} {
      lappend chain($k) $last($k)
    }
  }

  # Balance
  set lengths {}
  set total 0
  for {set k 1} {$k <= $chain_count} {incr k} {
    lappend lengths [llength $chain($k)]
    incr total [llength $chain($k)]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$total != [llength $flops]} {
    error "scan: $total flops on chains, [llength $flops] scan flops"
  }
  if {$longest > 1.02 * $shortest} {
    error "scan: chain lengths $lengths differ by more than 2%"
  }

  # Scan enable
  # Synthesis drops the top's scan_enable gate while nothing reads it, so
  # unless a netlist keeps it, it is built here from test_mode and the
  # fe1_data[1] pad.
  set enable_net [$block findNet scan_enable]
  if {$enable_net ne "NULL" && [scan_driver $enable_net] eq "NULL"} {
    error "scan: net scan_enable has no driver"
  }
  if {$enable_net eq "NULL"} {
    set test_mode_net NULL
    foreach inst [$block getInsts] {
      if {[string match u_core/u_tap/test_mode_q* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        set test_mode_net [[$inst findITerm Q] getNet]
      }
    }
    if {$test_mode_net eq "NULL"} {
      error "scan: no test_mode register in the TAP"
    }
    set enable_pad_net [scan_pad_net fe1_data\[1\] p2c]
    set enable_net [odb::dbNet_create $block scan_enable]
    set enable_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] scan_enable_gate]
    [$enable_gate findITerm A] connect $test_mode_net
    [$enable_gate findITerm B] connect $enable_pad_net
    [$enable_gate findITerm X] connect $enable_net
    set pad_point {0 0}
    foreach iterm [$enable_pad_net getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad_point [scan_center [$iterm getInst]]
      }
    }
    $enable_gate setLocation [expr {max([$core xMin], min([$core xMax], [lindex $pad_point 0]))}] \
      [expr {max([$core yMin], min([$core yMax], [lindex $pad_point 1]))}]
    $enable_gate setPlacementStatus PLACED
  }

  # Stitching
  # A lockup latch is transparent while the clock of the flop before it is
  # low, so a tree that is late by up to half a shift cycle still captures
  # the old bit.
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set lockups 0
  set report {}
  for {set k 1} {$k <= $chain_count} {incr k} {
    set previous_net $scan_in($k)
    set previous {}
    set position 0
    set chain_lockups 0
    set wire 0
    set lines {}
    foreach name $chain($k) {
      set inst $inst_of($name)
      if {$previous ne "" && $tree_of($previous) ne $tree_of($name)} {
        incr chain_lockups
        set latch_name scan_lockup_${k}_$chain_lockups
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        set tie_inst [odb::dbInst_create $block $tie_master ${latch_name}_tie]
        set latch_net [odb::dbNet_create $block ${latch_name}_q]
        set reset_net [odb::dbNet_create $block ${latch_name}_reset_b]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$inst_of($previous) findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $reset_net
        [$tie_inst findITerm L_HI] connect $reset_net
        [$latch findITerm Q] connect $latch_net
        # The latch takes the clock of the flop before it, so it sits there.
        lassign [scan_center $inst_of($previous)] x0 y0
        foreach cell [list $latch $tie_inst] {
          $cell setLocation $x0 $y0
          $cell setPlacementStatus PLACED
        }
        lappend lines "lockup $k $position $tree_of($previous) $latch_name"
        set previous_net $latch_net
      }
      if {$previous ne ""} {
        incr wire [scan_distance [scan_center $inst_of($previous)] [scan_center $inst]]
      }
      [$inst findITerm SCD] connect $previous_net
      [$inst findITerm SCE] connect $enable_net
      incr position
      lappend lines "flop $k $position $tree_of($name) [string map {\\ {}} $name]"
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block scan_q_${k}_$position]
      }
      set previous_net [$q getNet]
      set previous $name
    }

    # The tie gives way to a buffer named scan_out_K from the chain's last
    # bit. Sign-off holds the buffer's input at the tie's 0 when it compares
    # the netlist with the RTL, whose test mux still takes the tie.
    set tie_net [lindex $tie($k) 0]
    set tie_inst [[scan_driver $tie_net] getInst]
    set sink_inst {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getInst] ne $tie_inst} {
        set sink_inst [$iterm getInst]
      }
    }
    odb::dbInst_destroy $tie_inst
    set out_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_out_$k]
    [$out_buffer findITerm A] connect $previous_net
    [$out_buffer findITerm X] connect $tie_net
    lassign [scan_center $sink_inst] x y
    $out_buffer setLocation $x $y
    $out_buffer setPlacementStatus PLACED

    incr lockups $chain_lockups
    set port_in fe${k}_data\[0\]
    set port_out out_data\[[expr {$k - 1}]\]
    lappend report "chain $k $port_in $port_out [llength $chain($k)] $chain_lockups" {*}$lines
    puts [format "Scan: chain %d from %s to %s, %d flops, %d lockup latches, %.1f mm between flops" \
      $k $port_in $port_out [llength $chain($k)] $chain_lockups [expr {$wire / 1000.0 / $dbu}]]
  }
  puts "Scan: [llength $flops] flops on $chain_count chains of $shortest to $longest, $lockups lockup latches"

  # Chain order
  file mkdir [file dirname $chain_file]
  set out [open $chain_file w]
  puts $out "# Scan chains of nacalar_cic in shift order from the scan input."
  puts $out "# chain K SCAN_IN SCAN_OUT FLOPS LOCKUPS"
  puts $out "# flop K POSITION TREE INSTANCE: POSITION 1 takes the first bit shifted in,"
  puts $out "#   and the flop at POSITION FLOPS drives SCAN_OUT."
  puts $out "# lockup K POSITION TREE INSTANCE: the latch after flop POSITION, open while"
  puts $out "#   the clock of tree TREE is low."
  puts $out "# Instances are named as in the Verilog netlist."
  puts $out [join $report \n]
  close $out
}
