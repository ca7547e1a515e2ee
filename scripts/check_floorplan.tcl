# Floorplan rules on a placed or routed database
# ODB=build/flow/detail_place.odb BASIS=build/flow/floorplan.odb openroad -exit scripts/check_floorplan.tcl

set failures 0
proc verdict {rule ok message} {
  if {$ok} {
    puts "PASS $rule: $message"
  } else {
    puts "FAIL $rule: $message"
    incr ::failures
  }
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Shapes of a routed net as {layers box}, a via with its bottom and top layer
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_path_shape]} {
      set shape [$::wire_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [box $shape]]
    }
  }
  return $shapes
}

# Synthesized cell area, from which the floorplan sized the core
set basis [odb::read_db [odb::dbDatabase_create] $::env(BASIS)]
set basis_area 0.0
foreach inst [[[$basis getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set basis_area [expr {$basis_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [$db getTech]
set core [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box [$block getDieArea]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row_height 3780

# Square core
verdict square [expr {abs($core_width - $core_height) <= $row_height}] \
  [format "core %.2f x %.2f um" [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}]]

# Utilization: 53% of the routed design, or before routing, of the
# synthesized cells grown by 30% for scan, clock trees and repair
set cell_area 0.0
set macro_area 0.0
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
}
set routed [expr {2 * $routed_nets > $signal_nets}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] &&
            ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($core_width) * $core_height}]
# A routed database must be within one point of 53%. Before routing, the
# synthesized area grows by R5's factor from synthesis to routing (690,272
# against 508,076 um2), and the estimate is allowed a point and a half.
if {$routed} {
  set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
  set basis "routed cells"
  set tolerance 1.0
} else {
  set utilization [expr {100.0 * ($macro_area + 1.36 * $basis_area) / $core_area}]
  set basis "synthesized cells x 1.36"
  set tolerance 1.5
}
verdict utilization [expr {abs($utilization - 53.0) <= $tolerance}] [format "%.1f%% from %s and macros (placed now: %.1f%%)" \
  $utilization $basis [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]

# Pads by side and in order along each side
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set middle_x [expr {([lindex $die 0] + [lindex $die 2]) / 2}]
  set middle_y [expr {([lindex $die 1] + [lindex $die 3]) / 2}]
  if {$x1 - $x0 > $y1 - $y0} {
    set side [expr {$x0 < $middle_x ? "west" : "east"}]
    set position [expr {-$y0}]
  } else {
    set side [expr {$y0 > $middle_y ? "north" : "south"}]
    set position $x0
  }
  set name [string map {sg13g2_IOPad ""} $master]
  set term [$inst findITerm pad]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    foreach bterm [[$term getNet] getBTerms] {
      regsub {\[[0-9]+\]$} [$bterm getName] {} name
    }
  }
  dict lappend pads $side [list $position $name $y0 $y1 $x0 $x1]
}
proc sequence {side} {
  set names {}
  foreach pad [lsort -integer -index 0 [dict get $::pads $side]] {
    if {[lindex $names end] ne [lindex $pad 1]} {
      lappend names [lindex $pad 1]
    }
  }
  return $names
}
proc count {side name} {
  return [llength [lsearch -all -index 1 [dict get $::pads $side] $name]]
}
set expected {
  west {fe_clk fe1_data fe2_data fe3_data fe4_data}
  north {fe5_data fe6_data fe7_data fe8_data}
  east {out_data out_clk}
  south {core_clk rst_n ring_clk ring_din ring_dout tms tdi tdo}
}
set supplies {
  west {Vdd 0 Vss 0 IOVdd 0 IOVss 0}
  north {Vdd 0 Vss 0 IOVdd 0 IOVss 0}
  east {Vdd 2 Vss 2 IOVdd 2 IOVss 2}
  south {Vdd 3 Vss 3 IOVdd 1 IOVss 1}
}
set total 0
foreach side {west north east south} {
  set total [expr {$total + [llength [dict get $pads $side]]}]
  set signals {}
  foreach name [sequence $side] {
    if {$name ni {Vdd Vss IOVdd IOVss}} {
      lappend signals $name
    }
  }
  verdict pads [expr {$signals eq [dict get $expected $side]}] "$side signal pads in order: $signals"
  set counts {}
  dict for {name number} [dict get $supplies $side] {
    lappend counts $name [count $side $name]
  }
  verdict pads [expr {$counts eq [dict get $supplies $side]}] "$side supply pads: $counts"
}
verdict pads [expr {$total == 90}] "$total pads in the ring"
set east_supply_top 0
set east_signal_bottom [lindex $die 3]
foreach pad [dict get $pads east] {
  lassign $pad position name y0 y1
  if {$name in {Vdd Vss IOVdd IOVss}} {
    set east_supply_top [expr {max($east_supply_top, $y1)}]
  } else {
    set east_signal_bottom [expr {min($east_signal_bottom, $y0)}]
  }
}
verdict pads [expr {$east_supply_top <= $east_signal_bottom}] "east supply pads south of the signal pads"

# Supply pads never abut each other
set abutting {}
foreach side {west north east south} {
  set previous {}
  foreach pad [lsort -integer -index 0 [dict get $pads $side]] {
    set supply [expr {[lindex $pad 1] in {Vdd Vss IOVdd IOVss}}]
    if {$previous ne "" && $supply && [lindex $previous 0] &&
        abs([lindex $pad 0] - [lindex $previous 1]) <= 80 * $dbu} {
      lappend abutting "$side at [lindex $pad 0]"
    }
    set previous [list $supply [lindex $pad 0]]
  }
}
verdict pads [expr {[llength $abutting] == 0}] "supply pads that abut another supply pad: [llength $abutting]"

# Keep-out: the placement blockage at the core's south-east corner
set keepout {}
foreach blockage [$block getBlockages] {
  set area [box [$blockage getBBox]]
  if {[lindex $area 0] < $core_x1 && [lindex $area 2] >= $core_x1 &&
      [lindex $area 1] <= $core_y0 && [lindex $area 3] > $core_y0} {
    set keepout $area
  }
}
if {$keepout eq ""} {
  verdict keep-out 0 "no placement blockage at the core's south-east corner"
} else {
  lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
  set side_x [expr {$core_x1 - $keep_x0}]
  set side_y [expr {$keep_y1 - $core_y0}]
  verdict keep-out [expr {5 * $side_x >= $core_width && 5 * $side_y >= $core_height}] \
    [format "%.1f x %.1f um inside the core, against a fifth of %.1f" \
      [expr {$side_x / double($dbu)}] [expr {$side_y / double($dbu)}] [expr {$core_width / double($dbu)}]]
  set ring_east [lindex $die 2]
  set ring_south 0
  foreach pad [dict get $pads east] {
    set ring_east [expr {min($ring_east, [lindex $pad 4])}]
  }
  foreach pad [dict get $pads south] {
    set ring_south [expr {max($ring_south, [lindex $pad 3])}]
  }
  verdict keep-out [expr {$keep_x1 >= $ring_east && $keep_y0 <= $ring_south}] "reaches the pad ring on the east and south"
  verdict keep-out [expr {$east_signal_bottom >= $keep_y1}] "east signal pads lie north of the keep-out"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    set area [box [$obstruction getBBox]]
    if {[lindex $area 0] <= $keep_x0 && [lindex $area 1] <= $keep_y0 &&
        [lindex $area 2] >= $keep_x1 && [lindex $area 3] >= $keep_y1} {
      lappend blocked [$layer getName]
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $blocked} {
      lappend missing $layer
    }
  }
  verdict keep-out [expr {[llength $missing] == 0}] "routing blockages missing on: $missing"

  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] && [$master getType] ne "BLOCK"} {
      continue
    }
    if {[overlaps [box [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  verdict keep-out [expr {[llength $intruders] == 0}] "cells in the keep-out: [llength $intruders] [lrange $intruders 0 4]"
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $keepout]} {
      incr rows
    }
  }
  verdict keep-out [expr {$rows == 0}] "rows in the keep-out: $rows"

  # Nothing below TopMetal1 in the keep-out, supply or signal
  set low {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
  set special 0
  set routed_shapes 0
  set crossing {}
  set intruding {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]
        } else {
          set layers [[$sbox getTechLayer] getName]
        }
        foreach layer $layers {
          if {$layer in $low && [overlaps [box $sbox] $keepout]} {
            incr special
            break
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      incr routed_shapes
      lassign $shape layers area
      if {[lindex $layers 0] in $low && [overlaps $area $keepout]} {
        dict incr crossing [$net getName]
        dict set intruding [lindex $layers 0] 1
      }
    }
  }
  verdict keep-out [expr {$special == 0}] "special wires and vias below TopMetal1 in the keep-out: $special"
  set wires [tcl::mathop::+ 0 {*}[dict values $crossing]]
  set message "routed wires and vias below TopMetal1 in the keep-out: $wires"
  if {$wires > 0} {
    append message " on [join [dict keys $intruding] {, }], nets [join [lrange [dict keys $crossing] 0 4] {, }]"
  }
  verdict keep-out [expr {$wires == 0}] $message
  verdict keep-out [expr {$routed_nets == 0 || $routed_shapes > 0}] \
    "wire shapes read: $routed_shapes, $routed_nets of $signal_nets signal nets routed"
}

# SRAMs: port K of 1 to 8 is FIFO instance K-1, pins facing its pair
set fifos {}
set buffers {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x32_* {
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
      dict set fifos [expr {$index + 1}] $inst
    }
    RM_IHPSG13_2P_256x16_* {
      lappend buffers $inst
    }
  }
}
verdict macros [expr {[dict size $fifos] == 8 && [llength $buffers] == 1}] \
  "[dict size $fifos] FIFO SRAMs and [llength $buffers] output buffer"
proc pin_side {inst} {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set pin [[$inst findITerm A_ADDR\[0\]] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list [expr {$y - $y0}] down [expr {$y1 - $y}] up [expr {$x - $x0}] west [expr {$x1 - $x}] east]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $best
}
set facing {5 down 6 down 7 up 8 up 1 down 2 up 3 down 4 up}
dict for {port side} $facing {
  if {[dict exists $fifos $port]} {
    set actual [pin_side [dict get $fifos $port]]
    verdict macros [expr {$actual eq $side}] "FIFO $port pins $actual, expected $side"
  }
}
foreach {upper lower} {5 7 6 8 1 2 3 4} {
  if {[dict exists $fifos $upper] && [dict exists $fifos $lower]} {
    lassign [box [[dict get $fifos $upper] getBBox]] ux0 uy0
    lassign [box [[dict get $fifos $lower] getBBox]] lx0 ly0 lx1 ly1
    set channel [expr {($uy0 - $ly1) / double($dbu)}]
    verdict macros [expr {$ux0 == $lx0 && $channel >= 90 && $channel <= 110}] \
      [format "FIFOs %d and %d face across a %.1f um channel" $upper $lower $channel]
  }
}
foreach inst $buffers {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  verdict macros [expr {[pin_side $inst] eq "west" && $core_x1 - $x1 < 480 && $y1 - $y0 > $x1 - $x0}] \
    "output buffer upright on the east edge, pins [pin_side $inst]"
}
set placed {}
foreach inst [concat [dict values $fifos] $buffers] {
  set area [box [$inst getBBox]]
  lassign $area x0 y0 x1 y1
  set legal [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 &&
    $x0 % 5 == 0 && $y0 % 5 == 0 && [$inst getPlacementStatus] in {FIRM LOCKED}}]
  foreach other $placed {
    if {[overlaps $area $other]} {
      set legal 0
    }
  }
  lappend placed $area
  verdict macros $legal "[$inst getName] inside the core, on grid, fixed and clear of the others"
}

# Routing layers: signals on Metal1 to Metal5, supply on TopMetal1 and
# TopMetal2 with Metal1 rails and Metal5 only over the SRAMs
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict layers [expr {$top_signal eq "Metal5"}] "signal routing up to $top_signal"
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0 end] in {TopVia1 TopMetal1 TopVia2 TopMetal2}} {
        incr high_signal
      }
    }
  }
}
verdict layers [expr {$high_signal == 0}] "signal shapes above Metal5: $high_signal"
set sram_boxes [lmap inst [concat [dict values $fifos] $buffers] {box [$inst getBBox]}]
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # Fill patches belong to the grid's via stacks.
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set area [box $sbox]
      set ok 0
      if {$layer in {TopMetal1 TopMetal2}} {
        set ok 1
      } elseif {$layer eq "Metal1"} {
        set ok [expr {[$sbox getWireShapeType] eq "FOLLOWPIN"}]
      } elseif {$layer eq "Metal5"} {
        foreach sram $sram_boxes {
          if {[overlaps $area $sram]} {
            set ok 1
          }
        }
      }
      if {!$ok} {
        dict incr stray $layer
      }
    }
  }
}
verdict layers [expr {[dict size $stray] == 0}] "supply shapes off their layers: $stray"

puts "$failures rules failed"
if {$failures > 0} {
  exit 1
}
