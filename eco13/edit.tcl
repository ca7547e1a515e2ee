# Netlist edits of release 1.3 on release 1.1's final database: the SRAM
# bypass for scan test, placed beside the capture registers, and the FIFO
# pointer resets, while no start cell moves

source flow/setup.tcl
load_stage start
set block [ord::get_db_block]
set db [ord::get_db]

set new_cells {}
set new_nets {}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "ECO: $name exists"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

# A cell and a net of one name make the SPEF's node names ambiguous
proc new_cell {master name location} {
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    error "ECO: $name exists"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot make $master $name"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The pin that drives a net, through buffers that repair put on it
proc source_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        return [source_pin [net_of $inst A]]
      }
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Wrappers and their capture registers
# The database escapes brackets in names; a new cell takes its wrapper's
# prefix as the database spells it.
set wrappers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_core/(?:u_fifo_bank/g_port\\\[\d\\\]\.u_ram|u_buffer_ram))/u_macro$} $name -> prefix]} {
    dict set wrappers $prefix $inst
  }
}
if {[dict size $wrappers] != 9} {
  error "ECO: [dict size $wrappers] SRAM wrappers found, not 9"
}
set captures {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)/capture_([ab])_q\\\[(\d+)\\\]\$_DFF_P_$} [$inst getName] -> prefix port bit]} {
    dict set captures $prefix $port $bit $inst
  }
}

# Select
# sram_bypass is test_mode. A buf_16 beside test_mode_q drives one buf_8 at
# each wrapper, and that drives a buf_2 for every eight multiplexers.
set test_mode [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_core/u_tap/test_mode_q*}] 0]
set test_mode [$block findInst $test_mode]
if {$test_mode eq "NULL" || ![string match sg13g2_dfrbpq* [[$test_mode getMaster] getName]]} {
  error "ECO: test_mode_q not found"
}
set root_nets {}
foreach index {0 1} {
  set root [new_cell sg13g2_buf_16 u_core/sram_bypass_root_$index [$test_mode getLocation]]
  connect $root A [net_of $test_mode Q]
  set root_net [new_net u_core/sram_bypass_$index]
  connect $root X $root_net
  lappend root_nets $root_net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set counts {mux 0 xor 0 buffer 2}
set wrapper_index 0
foreach prefix [lsort [dict keys $wrappers]] {
  set macro [dict get $wrappers $prefix]
  set width [expr {[string match *256x32* [[$macro getMaster] getName]] ? 32 : 16}]
  foreach port {a b} {
    if {[llength [dict keys [dict get $captures $prefix $port]]] != $width} {
      error "ECO: $prefix has [llength [dict keys [dict get $captures $prefix $port]]] capture_${port}_q bits, not $width"
    }
  }
  set flops {}
  foreach port {a b} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend flops [dict get $captures $prefix $port $bit]
    }
  }
  set wrapper_buffer [new_cell sg13g2_buf_8 $prefix/sram_bypass_buffer [centre $flops]]
  connect $wrapper_buffer A [lindex $root_nets [expr {$wrapper_index < 4 ? 0 : 1}]]
  incr wrapper_index
  set wrapper_net [new_net $prefix/sram_bypass]
  connect $wrapper_buffer X $wrapper_net
  dict incr counts buffer

  # Inputs of each port at the macro's pins, after any buffer in front of
  # them. bist_data reaches every BIST_DIN pin, and each compression bit
  # takes the pin of its own bit.
  foreach port {a b} {
    set side [string toupper $port]
    set control {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend control [net_of $macro "${side}_ADDR\[$bit\]"]
    }
    set enable [net_of $macro [expr {$port eq "a" ? "A_WEN" : "B_REN"}]]
    if {[net_of $macro ${side}_MEN] ne $enable} {
      error "ECO: $prefix: ${side}_MEN is not on the net of its port's enable"
    }
    lappend control $enable
    dict set controls $port $control
    set bist [list {}]
    lappend bist [net_of $macro ${side}_BIST_REN] [net_of $macro ${side}_BIST_WEN]
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend bist [net_of $macro "${side}_BIST_ADDR\[$bit\]"]
    }
    lappend bist [net_of $macro ${side}_BIST_EN] [net_of $macro ${side}_BIST_MEN]
    dict set bists $port $bist
  }

  foreach port {a b} {
    set side [string toupper $port]
    for {set group 0} {$group < $width / 8} {incr group} {
      set group_flops {}
      for {set bit [expr {8 * $group}]} {$bit < 8 * $group + 8} {incr bit} {
        lappend group_flops [dict get $captures $prefix $port $bit]
      }
      set leaf [new_cell sg13g2_buf_2 $prefix/sram_bypass_${port}_$group [centre $group_flops]]
      connect $leaf A $wrapper_net
      set leaf_net [new_net $prefix/sram_bypass_${port}_${group}_net]
      connect $leaf X $leaf_net
      dict incr counts buffer

      foreach flop $group_flops {
        regexp {\\\[(\d+)\\\]\$_DFF_P_$} [$flop getName] -> bit
        set dout [net_of $flop D]
        if {[source_pin $dout] ne "[$macro getName]/${side}_DOUT\[$bit\]"} {
          error "ECO: [$flop getName]/D is not driven from ${side}_DOUT\[$bit\]"
        }

        # Terms of the bit: port A's data, a control input, a BIST input
        set terms {}
        if {$port eq "a"} {
          lappend terms [net_of $macro "A_DIN\[$bit\]"]
          if {$bit < 9} {
            lappend terms [lindex [dict get $controls a] $bit]
          }
        } else {
          lappend terms [lindex [dict get $controls b] [expr {$bit % 9}]]
        }
        set index [expr {$bit % 13}]
        if {$index == 0} {
          lappend terms [net_of $macro "${side}_BIST_DIN\[$bit\]"]
        } else {
          lappend terms [lindex [dict get $bists $port] $index]
        }

        set bypass [lindex $terms 0]
        set stage 0
        foreach term [lrange $terms 1 end] {
          set xor [new_cell sg13g2_xor2_1 $prefix/bypass_xor_${port}${stage}_$bit [$flop getLocation]]
          connect $xor A $bypass
          connect $xor B $term
          set bypass [new_net $prefix/bypass_term_${port}${stage}_$bit]
          connect $xor X $bypass
          dict incr counts xor
          incr stage
        }
        set mux [new_cell sg13g2_mux2_1 $prefix/bypass_${port}_$bit [$flop getLocation]]
        connect $mux A0 $dout
        connect $mux A1 $bypass
        connect $mux S $leaf_net
        set captured [new_net $prefix/capture_${port}_next_$bit]
        connect $mux X $captured
        connect $flop D $captured
        dict incr counts mux
      }
    }
  }
}
puts "ECO: [dict get $counts mux] multiplexers, [dict get $counts xor] XOR gates, [dict get $counts buffer] select buffers"

# Address, data and enable nets over 8 loads
# Each wrapper's bypass loads on such a net move behind a buf_2 beside them.
# Antenna diodes are not counted.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}
set by_name {}
foreach net [$block getNets] {
  if {[llength [input_loads $net]] > 8 && [lsearch -exact $new_nets $net] < 0} {
    dict set by_name [$net getName] $net
  }
}
set split 0
foreach name [lsort [dict keys $by_name]] {
  set net [dict get $by_name $name]
  set groups {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(.*)/bypass_(?:[ab]|xor_[ab]\d)_\d+$} [$inst getName] -> prefix]} {
      dict lappend groups $prefix $iterm
    }
  }
  foreach prefix [lsort [dict keys $groups]] {
    set moved [dict get $groups $prefix]
    set buffer [new_cell sg13g2_buf_2 $prefix/bypass_fanout_$split [centre [lmap iterm $moved {$iterm getInst}]]]
    set buffer_net [new_net $prefix/bypass_fanout_${split}_net]
    foreach iterm $moved {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      connect $inst $pin $buffer_net
    }
    connect $buffer X $buffer_net
    connect $buffer A $net
    incr split
  }

  # A net that had 8 loads already gives its buffers to the net before its
  # driving buffer, which carries the same value.
  set source $net
  while {[llength [input_loads $source]] > 8} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      error "ECO: $name has [llength [input_loads $net]] loads and no buffer before it"
    }
    set upstream [net_of $driver A]
    set bypass_buffers {}
    foreach iterm [input_loads $source] {
      if {[string match */bypass_fanout_* [[$iterm getInst] getName]]} {
        lappend bypass_buffers $iterm
      }
    }
    foreach iterm $bypass_buffers {
      $iterm disconnect
      $iterm connect $upstream
    }
    puts "ECO: [llength $bypass_buffers] bypass buffers of $name moved to [$upstream getName]"
    set source $upstream
  }
}
puts "ECO: $split buffers take the bypass loads of [dict size $by_name] nets over 8 loads"

foreach net [concat $new_nets [list [net_of $test_mode Q]]] {
  if {[llength [input_loads $net]] > 8} {
    error "ECO: [$net getName] has [llength [input_loads $net]] loads"
  }
}

# FIFO pointer resets
# Two reset synchronizers, u_fe_pointer_reset on fe_clk and
# u_core_pointer_reset on core_clk, are made like the netlist's own and
# inserted into the chains after the domain's synchronizer. Both take the AND
# of u_fe_reset's and u_core_reset's local resets, which is the pad reset in
# test mode and the end of both soft resets out of it. Each pointer register
# leaves its domain's reset tree for the new one: a tree buffer whose loads
# all move goes along with them, and the other registers take a buf_2 for
# every eight, grouped by place. The flush to the pipeline and the busy drop
# take registers of their own. Every new flop is a scan flop on a free clock
# leaf beside its model, and the edit writes the chain file with them.
proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc reset_pin {inst} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "ECO: [plain $inst] has no reset pin"
}
proc find_flop {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain $inst]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

# Loads of a net that are not its driver or an antenna diode
proc sinks {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Groups of at most eight pins, split in halves across the wider spread
proc split_by_place {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] [plain [$iterm getInst]] $iterm]
  }
  set sorted [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]]] [split_by_place [lrange $sorted $half end]]]
}

proc compare_pins {first second} {
  return [string compare "[plain [$first getInst]]/[[$first getMTerm] getName]" "[plain [$second getInst]]/[[$second getMTerm] getName]"]
}

# Nearest net of a kind with room for more loads
proc net_with_room {nets location room} {
  lassign $location x y
  set best ""
  foreach net $nets {
    if {[llength [sinks $net]] > 8 - $room} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0] ||
            ($distance == [lindex $best 0] && [string compare [$net getName] [[lindex $best 1] getName]] < 0)} {
          set best [list $distance $net]
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no net with room for $room loads"
  }
  return [lindex $best 1]
}

set fe_model [find_flop u_core/u_clocks/u_fe_reset/stage1_q*]
set core_model [find_flop u_core/u_clocks/u_core_reset/stage1_q*]
set release_gate [new_cell sg13g2_and2_1 u_core/u_clocks/pointer_release_gate [centre [list $fe_model $core_model]]]
connect $release_gate A [net_of $fe_model RESET_B]
connect $release_gate B [net_of $core_model RESET_B]
set pointer_local [new_net u_core/u_clocks/pointer_local_rst_n]
connect $release_gate X $pointer_local

set scan_enables {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set scan_enables [[$iterm getNet] getName] [$iterm getNet]
  }
}
set scan_enables [dict values $scan_enables]

set chain_lines [split [string trimright [read [set chain_file [open $::env(CHAINS)]]] "\n"] "\n"]
close $chain_file

# Leaf nets of the tree that drives a net, with its root pin
proc tree_nets {net} {
  set root [source_pin $net]
  set found {}
  foreach candidate [$::block getNets] {
    if {![$candidate isSpecial] && [llength [sinks $candidate]] > 0 && [source_pin $candidate] eq $root} {
      lappend found $candidate
    }
  }
  return $found
}

# A scan flop beside a model register, on a clock leaf and a scan enable net
# of the model's tree with room, and on a reset net of the model's reset tree
proc new_flop {name model location reset_nets} {
  regexp {^clknet_leaf_\d+_(.*)$} [string map {\\ {}} [[net_of $model CLK] getName]] -> tree
  set leaves {}
  foreach net [$::block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.*)$} [string map {\\ {}} [$net getName]] -> leaf_tree] && $leaf_tree eq $tree} {
      lappend leaves $net
    }
  }
  set flop [new_cell sg13g2_sdfrbpq_1 $name $location]
  connect $flop CLK [net_with_room $leaves $location 1]
  connect $flop SCE [net_with_room $::scan_enables $location 1]
  connect $flop RESET_B [net_with_room $reset_nets $location 1]
  return $flop
}

# New flops into the chain after a register, in order, and into the chain
# file
proc chain_after {model flops} {
  set model_q [net_of $model Q]
  set successor {}
  foreach iterm [sinks $model_q] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [plain [$iterm getInst]]])} {
      lappend successor $iterm
    }
  }
  if {[llength $successor] != 1} {
    error "ECO: [plain $model] has [llength $successor] scan successors"
  }
  set successor_inst [$successor getInst]
  set successor_pin [[$successor getMTerm] getName]
  $successor disconnect
  set previous $model_q
  foreach flop $flops {
    connect $flop SCD $previous
    set previous [net_of $flop Q]
  }
  connect $successor_inst $successor_pin $previous

  set model_line {}
  set index 0
  foreach line $::chain_lines {
    if {[lindex $line 0] eq "flop" && [lindex $line 4] eq [plain $model]} {
      lappend model_line $index
    }
    incr index
  }
  if {[llength $model_line] != 1} {
    error "ECO: the chain file names [plain $model] [llength $model_line] times"
  }
  lassign [lindex $::chain_lines $model_line] - chain position chain_tree
  set count [llength $flops]
  set lines {}
  foreach line $::chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)$} $line -> number scan_in scan_out total lockups] && $number == $chain} {
      set line "chain $number $scan_in $scan_out [expr {$total + $count}] $lockups"
    } elseif {[regexp {^(flop|lockup) (\d+) (\d+) (\S+) (\S+)$} $line -> kind number at line_tree instance] && $number == $chain &&
              (($kind eq "flop" && $at > $position) || ($kind eq "lockup" && $at >= $position))} {
      set line "$kind $number [expr {$at + $count}] $line_tree $instance"
    }
    lappend lines $line
    if {$line eq [lindex $::chain_lines $model_line]} {
      set at $position
      foreach flop $flops {
        lappend lines "flop $chain [incr at] $chain_tree [plain $flop]"
      }
    }
  }
  set ::chain_lines $lines
  puts "ECO: [join [lmap flop $flops {plain $flop}] {, }] after [plain $model] in chain $chain"
}

# Reset synchronizer of the pointer logic, like the model's, with its
# test-mode bypass
proc synchronizer {name model_name} {
  set model [find_flop u_core/u_clocks/$model_name/stage2_q*]
  set model_q [net_of $model Q]
  set inner {}
  foreach iterm [sinks $model_q] {
    if {[string match sg13g2_nand2_* [[[$iterm getInst] getMaster] getName]]} {
      lappend inner [$iterm getInst]
    }
  }
  if {[llength $inner] != 1} {
    error "ECO: $model_name has [llength $inner] bypass gates"
  }
  set not_test [net_of $inner [expr {[net_of $inner A] eq $model_q ? "B" : "A"}]]
  set outer [lindex [lmap iterm [sinks [net_of $inner Y]] {$iterm getInst}] 0]
  if {[llength [sinks [net_of $inner Y]]] != 1 || ![string match sg13g2_nand2_* [[$outer getMaster] getName]]} {
    error "ECO: $model_name has no bypass gate after [plain $inner]"
  }
  set pad_test [net_of $outer [expr {[net_of $outer A] eq [net_of $inner Y] ? "B" : "A"}]]

  set tie [new_cell sg13g2_tiehi u_core/u_clocks/$name/tie_high [$model getLocation]]
  set data [new_net u_core/u_clocks/$name/high]
  connect $tie L_HI $data
  set flops {}
  foreach stage {1 2} {
    set flop [new_flop "u_core/u_clocks/$name/stage${stage}_q\$_DFF_PN0_" $model [$model getLocation] [list $::pointer_local]]
    connect $flop D $data
    set data [new_net u_core/u_clocks/$name/stage${stage}_q]
    connect $flop Q $data
    lappend flops $flop
  }

  set bypass [new_cell sg13g2_nand2_1 u_core/u_clocks/$name/bypass_stage [$model getLocation]]
  connect $bypass A $not_test
  connect $bypass B $data
  set bypass_net [new_net u_core/u_clocks/$name/stage2_bypass]
  connect $bypass Y $bypass_net
  set root [new_cell sg13g2_nand2_2 u_core/u_clocks/$name/bypass_root [$model getLocation]]
  connect $root A $bypass_net
  connect $root B $pad_test
  set root_net [new_net u_core/[string map {u_ {} _reset _rst_n} $name]]
  connect $root Y $root_net
  return [list $root_net $flops]
}

proc pointer_reset {name root_net domain_flop patterns excluded expected} {
  # Registers and their reset pins
  set flops {}
  foreach inst [$::block getInsts] {
    set inst_name [plain $inst]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set chosen 0
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set chosen 1
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $inst_name]} {
        set chosen 0
      }
    }
    if {$chosen} {
      dict set flops $inst_name $inst
    }
  }
  if {[dict size $flops] != $expected} {
    error "ECO: $name takes [dict size $flops] registers, not $expected"
  }
  set domain_root [source_pin [net_of [find_flop $domain_flop] RESET_B]]
  set moving {}
  foreach inst_name [lsort [dict keys $flops]] {
    set iterm [reset_pin [dict get $flops $inst_name]]
    if {[source_pin [$iterm getNet]] ne $domain_root} {
      error "ECO: $inst_name/[[$iterm getMTerm] getName] is not on the tree of $domain_root"
    }
    lappend moving $iterm
  }

  # Tree buffers whose loads all move go along, up the tree as far as it holds
  set moved {}
  foreach iterm $moving {
    dict set moved $iterm 1
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach iterm [dict keys $moved] {
      set net [$iterm getNet]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
          [dict exists $moved [$driver findITerm A]]} {
        continue
      }
      set all 1
      foreach sink [sinks $net] {
        if {![dict exists $moved $sink]} {
          set all 0
        }
      }
      if {$all} {
        dict set moved [$driver findITerm A] 1
        set grown 1
      }
    }
  }
  set whole {}
  set single {}
  foreach iterm [dict keys $moved] {
    set all 1
    foreach sink [sinks [$iterm getNet]] {
      if {![dict exists $moved $sink]} {
        set all 0
      }
    }
    set driven_by_buffer 0
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal] && [string match sg13g2_buf_* [[[$candidate getInst] getMaster] getName]]} {
        set driven_by_buffer 1
      }
    }
    if {$all && $driven_by_buffer} {
      continue
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend whole $iterm
    } else {
      lappend single $iterm
    }
  }
  set whole [lsort -command compare_pins $whole]
  set single [lsort -command compare_pins $single]

  set index 0
  foreach group [split_by_place $single] {
    set buffer [new_cell sg13g2_buf_2 u_core/u_clocks/${name}_buffer_$index [centre [lmap iterm $group {$iterm getInst}]]]
    connect $buffer A $root_net
    set buffer_net [new_net u_core/${name}_$index]
    connect $buffer X $buffer_net
    foreach iterm $group {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      connect $inst $pin $buffer_net
    }
    incr index
  }
  foreach iterm $whole {
    set inst [$iterm getInst]
    $iterm disconnect
    connect $inst A $root_net
  }

  # A second level where the root has over eight loads
  set loads [lsort -command compare_pins [sinks $root_net]]
  if {[llength $loads] > 8} {
    set level 0
    foreach group [split_by_place $loads] {
      set buffer [new_cell sg13g2_buf_2 u_core/u_clocks/${name}_level_$level [centre [lmap iterm $group {$iterm getInst}]]]
      connect $buffer A $root_net
      set buffer_net [new_net u_core/${name}_level_$level]
      connect $buffer X $buffer_net
      foreach iterm $group {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        connect $inst $pin $buffer_net
      }
      incr level
      incr index
    }
  }
  foreach net [list $root_net] {
    if {[llength [sinks $net]] > 8} {
      error "ECO: [$net getName] has [llength [sinks $net]] loads"
    }
  }

  puts "ECO: $name takes $expected registers, [llength $whole] whole tree buffers and $index new buffers"
}


# Flush to the pipeline
# crossing_flush_q now takes the pointer reset, which an input soft reset
# asserts between two core_clk edges, so two registers on the pipeline's
# reset pass it on. Like crossing_flush_q, they hold the flush inverted.
set flush_flop [find_flop u_core/u_fifo_read/crossing_flush_q*]
set pipeline_resets [tree_nets [net_of $flush_flop RESET_B]]
set flush_net [net_of $flush_flop Q]
set flush_loads {}
foreach iterm [sinks $flush_net] {
  if {[[$iterm getMTerm] getName] ne "SCD"} {
    lappend flush_loads $iterm
  }
}
set data $flush_net
set flush_flops {}
foreach stage {1 2} {
  set flop [new_flop "u_core/u_fifo_read/flush_stage${stage}_q\$_DFF_PN1_" $flush_flop [$flush_flop getLocation] $pipeline_resets]
  connect $flop D $data
  set data [new_net u_core/u_fifo_read/flush_stage${stage}_q]
  connect $flop Q $data
  lappend flush_flops $flop
}
foreach iterm [lsort -command compare_pins $flush_loads] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  connect $inst $pin $data
}
chain_after $flush_flop $flush_flops

# Busy drops
# drop_now falls between two fe_clk edges when a core soft reset clears the
# pointers, so it passes one register before the ports' busy registers. The
# gates in front of them take the drop inverted.
set busy_flop [find_flop {u_core/u_input/busy_drop_q\[0\]*}]
set not_drop ""
set drop_loads {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_flop "u_core/u_input/busy_drop_q\\\[$bit\\\]*"]
  set gate ""
  set net [net_of $flop D]
  while {$net ne ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set net ""
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set net [net_of $driver A]
    } else {
      set gate $driver
    }
  }
  if {$not_drop eq "" && $gate ne ""} {
    set not_drop [net_of $gate A]
  }
  if {$gate eq "" || ![string match sg13g2_nor2b_* [[$gate getMaster] getName]] || [net_of $gate A] ne $not_drop} {
    error "ECO: busy_drop_q\[$bit\] is not a nor2b of the inverted drop"
  }
  lappend drop_loads [$gate findITerm A]
}
set drop_inverter [new_cell sg13g2_inv_1 u_core/u_input/drop_inverter [$busy_flop getLocation]]
connect $drop_inverter A $not_drop
set drop_now_net [new_net u_core/u_input/drop_now]
connect $drop_inverter Y $drop_now_net
set drop_flop [new_flop "u_core/u_input/drop_q\$_DFF_PN0_" $busy_flop [$busy_flop getLocation] [tree_nets [net_of $busy_flop RESET_B]]]
connect $drop_flop D $drop_now_net
set drop_net [new_net u_core/u_input/drop_q]
connect $drop_flop Q $drop_net
set drop_output [new_cell sg13g2_inv_4 u_core/u_input/drop_q_inverter [$busy_flop getLocation]]
connect $drop_output A $drop_net
set not_drop_q [new_net u_core/u_input/drop_q_inverted]
connect $drop_output Y $not_drop_q
foreach iterm $drop_loads {
  set inst [$iterm getInst]
  $iterm disconnect
  connect $inst A $not_drop_q
}
chain_after $busy_flop [list $drop_flop]

# Pointer reset synchronizers and their trees
lassign [synchronizer u_fe_pointer_reset u_fe_reset] fe_root fe_flops
chain_after [find_flop u_core/u_clocks/u_fe_reset/stage2_q*] $fe_flops
lassign [synchronizer u_core_pointer_reset u_core_reset] core_root core_flops
chain_after [find_flop u_core/u_clocks/u_core_reset/stage2_q*] $core_flops
pointer_reset fe_pointer_rst_n $fe_root u_core/u_input/write_side_running_q* {
  u_core/u_input/g_read_pointer_sync* u_core/u_input/u_read_running_sync/* u_core/u_input/read_pointer_q*
  u_core/u_input/write_pointer_q* u_core/u_input/write_pointer_gray_q* u_core/u_input/block_open_q*
  u_core/u_input/fifo_write_enable_q* u_core/u_input/fifo_write_address_q*} {} 57
pointer_reset core_pointer_rst_n $core_root u_core/u_fifo_read/read_side_running_q* {
  u_core/u_fifo_read/*} {u_core/u_fifo_read/flush_stage*} 64

set chain_file [open $build/scan_chains.txt w]
puts $chain_file [join $chain_lines "\n"]
close $chain_file

# Legal places for the new cells, every start cell held
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
global_connect

# Displacement of the new cells from their targets
set area 0
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "ECO: %d cells added, %.1f um2" [llength $new_cells] [expr {$area / double($dbu * $dbu)}]]
write_db $build/eco.odb
