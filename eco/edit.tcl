# Netlist edits of release 1.1 on release 1.0's final database, with spare
# cells, and legal places for every new cell while no start cell moves

source flow/setup.tcl
load_stage start
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Helpers
# The database escapes brackets in names, the chain file and patterns here
# do not.
set plain_names {}
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}
proc find_one {pattern {kind ""}} {
  set found {}
  dict for {name inst} $::plain_names {
    if {[string match $pattern $name] &&
        ($kind eq "" || [string match $kind [[$inst getMaster] getName]])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "ECO: $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

# A cell and a net of one name make the SPEF's node names ambiguous
proc new_cell {master name near} {
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    error "ECO: $name exists"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot make $master $name"
  }
  $inst setLocation {*}$near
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

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc beside {inst} {
  return [$inst getLocation]
}

set new_cells {}
set removed_cells {}
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# F2: test_mode's clear
# rst_n low with tms high clears test_mode. The tie cell that held its reset
# pin high goes.
set test_mode [find_one {u_core/u_tap/test_mode_q*} sg13g2_dfrbpq*]
set tie_net [net_of $test_mode RESET_B]
foreach iterm [$tie_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] ne [$test_mode getName]} {
    if {![string match sg13g2_tiehi [[$inst getMaster] getName]]} {
      error "ECO: test_mode's reset pin is driven by [$inst getName], not a tie cell"
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy $tie_net
set tms_pad [net_of [find_one u_pad_tms] p2c]
set tms_net $tms_pad
foreach iterm [$tms_pad getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
    set tms_net [net_of [$iterm getInst] X]
  }
}
set rst_net [net_of [find_one u_pad_rst_n] p2c]
set clear [new_cell sg13g2_nand2b_1 u_core/u_tap/test_mode_clear [beside $test_mode]]
connect $clear A_N $rst_net
connect $clear B $tms_net
set clear_net [new_net u_core/u_tap/test_mode_clear_n]
connect $clear Y $clear_net
connect $test_mode RESET_B $clear_net

# TAP reset branches, least loaded first
proc tap_reset_net {} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match u_core/u_tap/* [$inst getName]] || ![string match sg13g2_dfrbpq* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL" || [$net getName] eq "u_core/u_tap/test_mode_clear_n"} {
      continue
    }
    if {$best eq "" || [load_count $net] < [load_count $best]} {
      set best $net
    }
  }
  if {[load_count $best] >= 8} {
    error "ECO: every TAP reset branch has 8 loads"
  }
  return $best
}

# F1: tri-state tdo
# The pad's master changes in place. The two masters differ in their pin
# count, so the cell is made again with its name, place and orientation.
set pad [find_one u_pad_tdo]
set pad_place [list {*}[$pad getLocation] [$pad getOrient] [$pad getPlacementStatus]]
set pad_nets {}
set held_nets {}
foreach iterm [$pad getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set pad_nets [[$iterm getMTerm] getName] $net
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}
odb::dbInst_destroy $pad
set pad [odb::dbInst_create $block [$db findMaster sg13g2_IOPadTriOut30mA] u_pad_tdo]
$pad setOrient [lindex $pad_place 2]
$pad setLocation [lindex $pad_place 0] [lindex $pad_place 1]
$pad setPlacementStatus [lindex $pad_place 3]
dict for {pin net} $pad_nets {
  connect $pad $pin $net
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# The enable's next state is the cone that synthesis of the 1.1 RTL gives it
# (eco/cone.py), copied gate for gate onto the state register. Any other
# form of "next state is Shift-IR or Shift-DR" differs from it outside the
# state register's one-hot codes, where the equivalence check looks too.
set tdo_flop [find_one {u_core/u_tap/tdo_q*} sg13g2_dfrbpq*]
set cone_nets {}
proc cone_net {reference} {
  lassign [split $reference :] kind name pin
  if {$kind eq "cone"} {
    if {![dict exists $::cone_nets $name]} {
      dict set ::cone_nets $name [new_net u_core/u_tap/tdo_enable_cone_n$name]
    }
    return [dict get $::cone_nets $name]
  } elseif {$kind eq "flop"} {
    return [net_of [find_one [string map {[ \\[ ] \\]} u_core/u_tap/$name]] $pin]
  } elseif {$kind eq "port" && $name eq "tms"} {
    return $::tms_net
  }
  error "ECO: cannot connect $reference of the tdo enable's cone"
}
proc cell {master index connections} {
  set inst [new_cell $master u_core/u_tap/tdo_enable_cone_$index [beside $::tdo_flop]]
  foreach {pin reference} $connections {
    connect $inst $pin [cone_net $reference]
  }
}
proc result {reference} {
  set ::enable_next_net [cone_net $reference]
}
source $::env(CONE)
set enable_flop [new_cell sg13g2_dfrbpq_1 u_core/u_tap/tdo_enable_q [beside $tdo_flop]]
connect $enable_flop D $enable_next_net
connect $enable_flop CLK [net_of $tdo_flop CLK]
connect $enable_flop RESET_B [tap_reset_net]
set enable_net [new_net tdo_enable_core]
connect $enable_flop Q $enable_net
connect $pad c2p_en $enable_net

# F4: BIST port select
# bist_select follows bist_mode up and falls once clock_select is low or
# test_mode high: D = bist_mode | (bist_select & clock_select & !test_mode).
set bist_mode [find_one {u_core/u_tap/bist_mode_q*} sg13g2_dfrbpq*]
set clock_select [find_one {u_core/u_tap/clock_select_q*} sg13g2_dfrbpq*]
set select_flop [new_cell sg13g2_dfrbpq_1 u_core/u_tap/bist_select_q [beside $bist_mode]]
set select_net [new_net u_core/bist_select]
connect $select_flop Q $select_net
connect $select_flop CLK [net_of $bist_mode CLK]
connect $select_flop RESET_B [tap_reset_net]
set hold_gate [new_cell sg13g2_nand3b_1 u_core/u_tap/bist_select_hold [beside $bist_mode]]
connect $hold_gate A_N [net_of $test_mode Q]
connect $hold_gate B $select_net
connect $hold_gate C [net_of $clock_select Q]
set hold_net [new_net u_core/u_tap/bist_select_hold_n]
connect $hold_gate Y $hold_net
set next_gate [new_cell sg13g2_nand2b_1 u_core/u_tap/bist_select_gate [beside $bist_mode]]
connect $next_gate A_N [net_of $bist_mode Q]
connect $next_gate B $hold_net
set next_net [new_net u_core/u_tap/bist_select_next]
connect $next_gate Y $next_net
connect $select_flop D $next_net

# Each port enable reaches the SRAM wrappers through an AND gate beside its
# flop. The controller's own loads and the scan path stay on the flop, also
# where the tree of buffers reached them.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}
proc sort_loads {net stay move} {
  upvar $stay stay_list $move move_list
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [string match u_core/u_bist/* $name]} {
      lappend stay_list $iterm
    } elseif {[is_buffer $inst]} {
      sort_loads [net_of $inst X] stay_list move_list
    } elseif {[regexp {^u_core/(u_fifo_bank|u_buffer_ram)/} $name]} {
      lappend move_list $iterm
    } else {
      error "ECO: [$inst getName]/$pin is neither the controller's nor a wrapper's"
    }
  }
}
foreach port {a b} {
  set flop [find_one u_core/u_bist/bist_enable_${port}* sg13g2_sdf*]
  set flop_net [net_of $flop Q]
  set gate [new_cell sg13g2_and2_2 u_core/port_enable_${port}_gate [beside $flop]]
  set port_net [new_net u_core/port_enable_$port]
  set stay {}
  set move {}
  sort_loads $flop_net stay move
  # The tree's root loads move to the gate's output, and loads of the
  # controller deep in the tree come back to the flop.
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch $stay $iterm] < 0} {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $pin] connect $port_net
    }
  }
  foreach iterm $stay {
    if {[$iterm getNet] ne $flop_net} {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $pin] connect $flop_net
    }
  }
  connect $gate A $flop_net
  connect $gate B $select_net
  connect $gate X $port_net
  puts "ECO: port enable $port: [llength $move] wrapper pins behind the gate, [llength $stay] pins on the flop"
}

# Spare cells
# A group in each of 4 x 4 regions of the core, about 1% of the cell area in
# all, named spare_ROW_COLUMN_KIND_INDEX. Gate inputs are tied low and
# outputs left open; eco/spares.tcl puts dont_touch on the gates once they
# are routed. Spare flops join the scan chain of the nearest flop, on its
# clock and scan enable.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set halo [expr {30 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

set spare_kinds {
  sdfrbpq_1 4 nand2_1 4 nor2_1 4 inv_1 4 mux2_1 2 a21oi_1 2 o21ai_1 2 buf_4 2 buf_2 2
}
set regions 4
set region_width [expr {([$core xMax] - [$core xMin]) / $regions}]
set region_height [expr {([$core yMax] - [$core yMin]) / $regions}]

# Scan chains of release 1.0
set chains {}
set chain_ports {}
set chain_file [open $::env(CHAINS)]
set chain_header {}
foreach line [split [read $chain_file] \n] {
  if {[string match "#*" $line]} {
    lappend chain_header $line
  } elseif {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)$} $line -> chain scan_in scan_out]} {
    dict set chain_ports $chain [list $scan_in $scan_out]
    dict set chains $chain {}
  } elseif {[regexp {^(flop|lockup) (\d+) (\d+) (\S+) (\S+)$} $line -> kind chain position tree name]} {
    dict lappend chains $chain [list $kind $tree $name]
  } elseif {$line ne ""} {
    error "ECO: cannot read '$line' in $::env(CHAINS)"
  }
}
close $chain_file
# Elements are listed flops first, so each chain is put in shift order:
# a lockup after flop POSITION follows it.
set ordered {}
set chain_file [open $::env(CHAINS)]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^(flop|lockup) (\d+) (\d+) (\S+) (\S+)$} $line -> kind chain position tree name]} {
    dict lappend ordered $chain [list $position [expr {$kind eq "flop" ? 0 : 1}] $kind $tree $name]
  }
}
close $chain_file
set chains {}
dict for {chain elements} $ordered {
  dict set chains $chain [lmap element [lsort -integer -index 0 [lsort -integer -index 1 $elements]] \
    {lrange $element 2 end}]
}

# Candidate hosts: a flop followed by a flop on its own tree, whose clock and
# scan enable nets can take one more load
set hosts {}
dict for {chain elements} $chains {
  for {set i 0} {$i < [llength $elements] - 1} {incr i} {
    lassign [lindex $elements $i] kind tree name
    lassign [lindex $elements [expr {$i + 1}]] next_kind next_tree next_name
    if {$kind ne "flop" || $next_kind ne "flop" || $tree ne $next_tree} {
      continue
    }
    if {![dict exists $plain_names $name]} {
      error "ECO: chain flop $name is not in the design"
    }
    set inst [dict get $plain_names $name]
    if {[load_count [net_of $inst CLK]] >= 8 || [load_count [net_of $inst SCE]] >= 8} {
      continue
    }
    lappend hosts [list $chain $name $next_name $tree {*}[$inst getLocation]]
  }
}
set used_hosts {}
set spares_per_chain {}
dict for {chain elements} $chains {
  dict set spares_per_chain $chain 0
}

set spare_area 0
set spare_count 0
for {set row 0} {$row < $regions} {incr row} {
  for {set column 0} {$column < $regions} {incr column} {
    # The free point nearest the region's centre
    set x0 [expr {[$core xMin] + $column * $region_width}]
    set y0 [expr {[$core yMin] + $row * $region_height}]
    set centre_x [expr {$x0 + $region_width / 2}]
    set centre_y [expr {$y0 + $region_height / 2}]
    set best {}
    set step [expr {10 * $dbu}]
    for {set x [expr {$x0 + $step}]} {$x < $x0 + $region_width} {incr x $step} {
      for {set y [expr {$y0 + $step}]} {$y < $y0 + $region_height} {incr y $step} {
        if {![clear_of_macros $x $y]} {
          continue
        }
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best eq ""} {
      error "ECO: region $row $column is covered by macros"
    }
    lassign $best distance x y
    set tie_loads 0
    set tie_net ""
    set tie_index 0
    set group "spare_${row}_${column}"
    set high [new_cell sg13g2_tiehi ${group}_tiehi_0 [list $x $y]]
    set high_net [new_net ${group}_high]
    connect $high L_HI $high_net
    foreach {kind count} $spare_kinds {
      for {set index 0} {$index < $count} {incr index} {
        set cell [new_cell sg13g2_$kind ${group}_${kind}_$index [list $x $y]]
        set master [$cell getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        incr spare_count
        foreach iterm [$cell getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {$kind eq "sdfrbpq_1" && $pin ne "D"} {
            continue
          }
          if {$tie_net eq "" || $tie_loads >= 7} {
            set low [new_cell sg13g2_tielo ${group}_tielo_$tie_index [list $x $y]]
            set tie_net [new_net ${group}_low_$tie_index]
            connect $low L_LO $tie_net
            incr tie_index
            set tie_loads 0
          }
          connect $cell $pin $tie_net
          incr tie_loads
        }
        if {$kind ne "sdfrbpq_1"} {
          continue
        }

        # The nearest host flop, on a chain no more than eight spares ahead
        # of the shortest. The spare sits beside it, so that its clock, scan
        # enable and scan nets stay short.
        set fewest [tcl::mathfunc::min {*}[dict values $spares_per_chain]]
        set host {}
        foreach candidate $hosts {
          lassign $candidate chain name next_name tree host_x host_y
          if {[dict get $spares_per_chain $chain] >= $fewest + 8 || [dict exists $used_hosts $name]} {
            continue
          }
          set distance [expr {hypot($host_x - $x, $host_y - $y)}]
          if {$host ne "" && $distance >= [lindex $host 0]} {
            continue
          }
          # Its clock leaf and scan enable net may have taken a spare already
          set candidate_inst [dict get $plain_names $name]
          if {[load_count [net_of $candidate_inst CLK]] < 8 && [load_count [net_of $candidate_inst SCE]] < 8} {
            set host [list $distance {*}$candidate]
          }
        }
        if {$host eq ""} {
          error "ECO: no chain flop can take spare [$cell getName]"
        }
        lassign $host distance chain name next_name tree
        dict set used_hosts $name 1
        dict set used_hosts $next_name 1
        dict incr spares_per_chain $chain
        set host_inst [dict get $plain_names $name]
        set next_inst [dict get $plain_names $next_name]
        $cell setLocation {*}[$host_inst getLocation]
        connect $cell CLK [net_of $host_inst CLK]
        connect $cell SCE [net_of $host_inst SCE]
        connect $cell RESET_B $high_net
        connect $cell SCD [net_of $next_inst SCD]
        set spare_net [new_net [$cell getName]_q]
        connect $cell Q $spare_net
        connect $next_inst SCD $spare_net
        set elements [dict get $chains $chain]
        set at [lsearch -exact -index 2 $elements $name]
        dict set chains $chain [linsert $elements [expr {$at + 1}] [list flop $tree [$cell getName]]]
      }
    }
  }
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
puts [format "ECO: %d spare cells, %.0f um2, %.2f%% of the cell area; spare flops per chain: %s" $spare_count \
  [expr {$spare_area / double($dbu * $dbu)}] [expr {100.0 * $spare_area / $cell_area}] $spares_per_chain]

# Scan chains of release 1.1
set chain_file [open $build/scan_chains.txt w]
puts $chain_file [join $chain_header \n]
dict for {chain elements} $chains {
  set flops [llength [lsearch -all -index 0 $elements flop]]
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  puts $chain_file "chain $chain [join [dict get $chain_ports $chain]] $flops $lockups"
  set position 0
  foreach element $elements {
    lassign $element kind tree name
    if {$kind eq "flop"} {
      incr position
    }
    puts $chain_file "$kind $chain $position $tree $name"
  }
}
close $chain_file

# Fanout of the scan enable tree and of the nets that took new loads
# Timed in shift and capture from this release on, the scan enable tree
# shows two nets over the limit of 8 that release 1.0 already had, and the
# spare flops and the tdo enable's cone add loads elsewhere. A net over 8
# hands the loads of its upper half, by place, to a buf_4 beside them.
proc split_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    return 0
  }
  set loads [lsort -integer -index 0 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  if {[llength $moved] > 8} {
    error "ECO: [$net getName] has [llength $loads] loads"
  }
  set x 0
  set y 0
  foreach load $moved {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  set count [llength $moved]
  incr ::split_index
  set buffer [new_cell sg13g2_buf_4 eco_fanout_$::split_index [list [expr {$x / $count}] [expr {$y / $count}]]]
  set buffer_net [new_net eco_fanout_net_$::split_index]
  foreach load $moved {
    set iterm [lindex $load 2]
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    $iterm disconnect
    connect $inst $pin $buffer_net
  }
  connect $buffer A $net
  connect $buffer X $buffer_net
  return 1
}
set split_index 0
set checked {}
set scan_enable [net_of [find_one scan_enable_gate] X]
set pending [list $scan_enable]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend checked $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend pending [net_of $inst X]
    }
  }
}
foreach net [dict values $cone_nets] {
  lappend checked $net
}
foreach inst [$block getInsts] {
  if {[string match u_core/u_tap/* [$inst getName]] && [string match sg13g2_dfrbpq* [[$inst getMaster] getName]]} {
    lappend checked [net_of $inst Q] [net_of $inst RESET_B]
  }
}
lappend checked $tms_net $rst_net
# In name order: a net's Tcl handle spells its address in memory, so an order
# of handles changes with the heap's layout, and with it which buffer each
# split net took and the route that followed.
set by_name {}
foreach net $checked {
  dict set by_name [$net getName] $net
}
set split 0
foreach name [lsort [dict keys $by_name]] {
  incr split [split_net [dict get $by_name $name]]
}
puts "ECO: $split nets over a fanout of 8 split by a buffer"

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

puts "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed ($removed_cells)"
write_db $build/eco.odb
