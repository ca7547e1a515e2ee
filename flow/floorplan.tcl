# Die, core, pad ring, SRAM placement and south-east keep-out

source flow/setup.tcl
load_stage synth
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Netlist clean-up
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
eliminate_dead_logic
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ABC's buffers go now, and repair puts back only what timing needs. The
# input pads have a buffer's function, so they are held for this step.
foreach inst $pads {
  $inst setDoNotTouch 1
}
remove_buffers
foreach inst $pads {
  $inst setDoNotTouch 0
}

# Measured areas
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core side, fixed at RTL freeze for 53% utilization of the routed design.
# Run R5 placed and routed 690,272 um2 of cells with 827,654 um2 of SRAM, and
# the sorter's stage 3 and 4 split adds 468 scan flops (about 30,000 um2), so
# about 720,000 um2 of cells need a side of 1,705 um. Cell areas from 684,000
# to 742,000 um2 stay within one point of 53%.
set site_width 0.48
set row_height 3.78
set core_target 1705.0
set core_height [expr {round($core_target / $row_height) * $row_height}]
set core_width [expr {round($core_height / $site_width) * $site_width}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# Pad ring geometry
set io_offset 140.0
set pad_height 180.0
set pad_width 80.0
set supply_gap 5.0
set ring_margin 50.0

# Pads by side, in order along the side
set signal_pads {}
set supply_pads {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set pad_term [$inst findITerm pad]
  if {$pad_term ne "NULL" && [$pad_term getNet] ne "NULL"} {
    foreach bterm [[$pad_term getNet] getBTerms] {
      dict set signal_pads [$bterm getName] $inst
    }
  } else {
    dict lappend supply_pads $master $inst
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west {fe_clk}
foreach port {1 2 3 4} {
  lappend west {*}[bus fe${port}_data 6]
}
set north {}
foreach port {5 6 7 8} {
  lappend north {*}[bus fe${port}_data 6]
}
set east [lreverse [bus out_data 16]]
lappend east out_clk
set east_supply {IOVdd IOVss Vdd Vss Vdd Vss IOVdd IOVss}
set south {core_clk rst_n ring_clk ring_din ring_dout tms tdi tdo}
set south_supply {IOVdd IOVss Vdd Vss Vdd Vss Vdd Vss}

# Die side from the busiest side of the ring, or from the core and the keep-out
set corner_span [expr {$io_offset + $pad_height}]
set east_length [expr {([llength $east] + [llength $east_supply]) * $pad_width \
  + [llength $east_supply] * $supply_gap}]
set west_length [expr {[llength $west] * $pad_width}]
set ring_side [expr {2 * $corner_span + max($east_length, $west_length)}]
set core_side_need [expr {2 * $corner_span + $ring_margin + $core_width + 100.0}]
set die_side [expr {ceil(max($ring_side, $core_side_need) / 10.0) * 10.0}]

# Core against the north-west of the ring, on the site grid
set core_x0 [expr {ceil(($corner_span + $ring_margin) / $site_width) * $site_width}]
set core_y1 [expr {$die_side - $corner_span - $ring_margin}]
set core_y0 [expr {floor(($core_y1 - $core_height) / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -die_area "0 0 $die_side $die_side" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site CoreSite
puts [format "Floorplan: die %.0f um, core at (%.2f %.2f) to (%.2f %.2f)" \
  $die_side $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals on Metal1 to Metal5, kept in the database for every later stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# South-east keep-out: a fifth of the core side at least, out to the pad ring
set keepout_side [expr {ceil($core_width / 5.0 / $row_height) * $row_height}]
set keepout_x0 [expr {$core_x1 - $keepout_side}]
set keepout_y1 [expr {$core_y0 + $keepout_side}]
set ring_inner [expr {$die_side - $corner_span}]
puts [format "Floorplan: keep-out x >= %.2f, y <= %.2f" $keepout_x0 $keepout_y1]

# Pad ring, with its supply rails joined by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Places pads by centre, from start in steps along the row
proc place_side {row names start step} {
  global signal_pads supply_pads
  set position $start
  foreach name $names {
    if {[dict exists $signal_pads $name]} {
      set inst [dict get $signal_pads $name]
    } else {
      # A supply pad named for this side goes first.
      set master sg13g2_IOPad$name
      set candidates [dict get $supply_pads $master]
      set names [lmap candidate $candidates {$candidate getName}]
      set index [lsearch -glob $names "*[string tolower [string range $row 3 end]]*"]
      set inst [lindex $candidates [expr {max($index, 0)}]]
      dict set supply_pads $master [lreplace $candidates [expr {max($index, 0)}] [expr {max($index, 0)}]]
    }
    place_pad -row $row -location [expr {$position - $::pad_width / 2}] [$inst getName]
    set position [expr {$position + $step}]
  }
  return $position
}

# West and north pads are spread evenly along their sides.
set span [expr {$die_side - 2 * $corner_span}]
foreach side {west north} row {IO_WEST IO_NORTH} {
  set names [set $side]
  set pitch [expr {floor($span / [llength $names])}]
  set first [expr {$corner_span + floor(($span - $pitch * [llength $names]) / 2) + $pitch / 2}]
  if {$side eq "west"} {
    place_side $row $names [expr {$die_side - $first}] [expr {-$pitch}]
  } else {
    place_side $row $names $first $pitch
  }
}

# East signal pads abut from the north corner to stay clear of the keep-out.
# Supply pads keep a filler from every neighbour.
set last [place_side IO_EAST $east [expr {$ring_inner - $pad_width / 2}] [expr {-$pad_width}]]
set lowest_east [expr {$last + $pad_width / 2}]
if {$lowest_east < $keepout_y1} {
  error "east signal pads reach down to $lowest_east, below the keep-out edge at $keepout_y1"
}
set supply_pitch [expr {$pad_width + $supply_gap}]
place_side IO_EAST [lreverse $east_supply] \
  [expr {$corner_span + $supply_gap + $pad_width / 2}] $supply_pitch

# South signal pads sit under the west SRAM column, near the test and ring logic.
set south_start [expr {ceil($core_x0 + ($pad_width * 0 + 702.83 - $pad_width * [llength $south]) / 2)}]
set next [place_side IO_SOUTH $south [expr {$south_start + $pad_width / 2}] $pad_width]
set next [place_side IO_SOUTH [lrange $south_supply 0 1] [expr {$next + $supply_gap}] $supply_pitch]
set core_supply [lrange $south_supply 2 end]
set pairs [expr {[llength $core_supply] / 2}]
set room [expr {$ring_inner - $next - $supply_gap}]
set pair_pitch [expr {floor($room / $pairs)}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set start [expr {$next + $pair * $pair_pitch + floor(($pair_pitch - 2 * $supply_pitch) / 2)}]
  place_side IO_SOUTH [lrange $core_supply [expr {2 * $pair}] [expr {2 * $pair + 1}]] \
    $start $supply_pitch
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset "5.0 -70.0" [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# SRAMs, found by master and port index
set fifos {}
set buffers {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x32_* {
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
      dict set fifos $index $inst
    }
    RM_IHPSG13_2P_256x16_* {
      lappend buffers $inst
    }
  }
}
if {[dict size $fifos] != 8 || [llength $buffers] != 1} {
  error "expected 8 FIFO SRAMs and 1 output buffer, found [dict size $fifos] and [llength $buffers]"
}

# Six rows of FIFOs from the core's north edge. Rows alternate pins down and
# pins up, so each pair faces across a channel that holds its port logic.
# Ports 5 to 8 fill the two north rows in pad order, ports 1 to 4 the west column.
set fifo_master [[lindex [dict values $fifos] 0] getMaster]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set channel 100.0
set column_gap 40.0
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
dict for {index inst} $fifos {
  if {$index >= 4} {
    set row [expr {($index - 4) / 2}]
    set column [expr {($index - 4) % 2}]
  } else {
    set row [expr {2 + $index}]
    set column 0
  }
  set x [snap [expr {$core_x0 + $column * ($fifo_width + $column_gap)}] $core_x0 $site_width]
  if {$column > 0} {
    set x [expr {$x + $site_width}]
  }
  set y [snap [expr {$core_y1 - ($row + 1) * $fifo_height - $row * $channel}] $core_y0 $row_height]
  set orient [expr {$row % 2 == 0 ? "R0" : "MX"}]
  place_sram $inst $x $y $orient
  set row_bottom($row) $y
}

# The output buffer stands on the east edge with its pins facing the output
# writer to the west, midway between the keep-out and the north FIFO rows.
set inst [lindex $buffers 0]
set buffer_length [expr {[[$inst getMaster] getWidth] / double($dbu)}]
set buffer_depth [expr {[[$inst getMaster] getHeight] / double($dbu)}]
set x [snap [expr {$core_x1 - $buffer_depth}] $core_x0 $site_width]
set centre [expr {($keepout_y1 + $row_bottom(1)) / 2}]
set y [snap [expr {$centre - $buffer_length / 2}] $core_y0 $row_height]
place_sram $inst $x $y R270

# Keep-out: no cells and nothing below TopMetal1 out to the pad ring
set keepout [list $keepout_x0 $corner_span $ring_inner $keepout_y1]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# Rows stop 5 um short of every SRAM and of the keep-out. cut_rows sees only
# the macros, so rows beside the keep-out are cut back by hand.
cut_rows -halo_width_x 5 -halo_width_y 5
set halo [expr {round(5.0 * $dbu)}]
set keepout_west [expr {round($keepout_x0 * $dbu) - $halo}]
set keepout_north [expr {round($keepout_y1 * $dbu) + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_north || [$box xMax] <= $keepout_west} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {([$box xMin] < $keepout_west) ? ($keepout_west - [$box xMin]) / $spacing : 0}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
  }
}

check_macros

write_db $build/floorplan.odb
