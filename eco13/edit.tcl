# Netlist edits of release 1.3 on release 1.1's final database: the SRAM
# bypass for scan test, placed beside the capture registers while no start
# cell moves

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
