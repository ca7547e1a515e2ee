# Power grid

source flow/setup.tcl
load_stage scan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps from the supply pads to the core ring, which runs 10 um inside the
# pad ring with VDD outside and VSS inside. pdngen's own pad connection
# misses the south side and ties into the rails of every signal pad too, so
# we draw straps to the VDD and VSS pads alone and let pdngen add the vias.
# A VDD strap runs on TopMetal2 from the pad's TopMetal2 pin to the VDD ring.
# pdngen cuts its ring around a TopMetal2 shape that exists before it runs,
# which left the south VDD pads off the ring, so those straps are drawn after
# pdngen and join the ring on TopMetal2 without a via.
# A VSS strap starts on TopMetal1 over the pad's innermost rail. On the east
# side, where the ring is TopMetal1, it climbs to TopMetal2 to cross the VDD
# ring.
set ring_offset 10.0
set ring_width 10.0
set ring_spacing 3.0
set strap_half 20.0
set pad_height 180.0

# A strap is drawn as two halves with a 4 um gap along its middle, since
# metal over 30 um wide outside a pad needs slits (Slt.c). The axis names the
# direction across the strap.
proc strap {net layer axis x0 y0 x1 y1} {
  set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  if {$axis eq "x"} {
    set middle [expr {($left + $right) / 2}]
    set halves [list [list $left $bottom [expr {$middle - 2.0}] $top] \
      [list [expr {$middle + 2.0}] $bottom $right $top]]
  } else {
    set middle [expr {($bottom + $top) / 2}]
    set halves [list [list $left $bottom $right [expr {$middle - 2.0}]] \
      [list $left [expr {$middle + 2.0}] $right $top]]
  }
  foreach half $halves {
    lassign $half a b c d
    odb::dbSBox_create $swire [$::tech findLayer $layer] [expr {round($a * $::dbu)}] \
      [expr {round($b * $::dbu)}] [expr {round($c * $::dbu)}] [expr {round($d * $::dbu)}] STRIPE
  }
}

set vdd_reach [expr {$ring_offset + $ring_width}]
set vss_reach [expr {$vdd_reach + $ring_spacing + $ring_width}]
set south_vdd_straps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set south [expr {$y1 - $y0 > $x1 - $x0}]

  # Depths into the pad: TopMetal2 VDD pin from 141.5, VSS rail from 160 to 178
  if {$master eq "sg13g2_IOPadVdd" && $south} {
    lappend south_vdd_straps [list VDD TopMetal2 x [expr {$centre_x - $strap_half}] [expr {$y0 + 141.5}] \
      [expr {$centre_x + $strap_half}] [expr {$y1 + $vdd_reach}]]
  } elseif {$master eq "sg13g2_IOPadVdd"} {
    strap VDD TopMetal2 y [expr {$x1 - 141.5}] [expr {$centre_y - $strap_half}] \
      [expr {$x0 - $vdd_reach}] [expr {$centre_y + $strap_half}]
  } elseif {$south} {
    strap VSS TopMetal1 x [expr {$centre_x - $strap_half}] [expr {$y0 + 160.0}] \
      [expr {$centre_x + $strap_half}] [expr {$y1 + $vss_reach}]
  } else {
    strap VSS TopMetal1 y [expr {$x1 - 160.0}] [expr {$centre_y - $strap_half}] \
      [expr {$x0 - $ring_offset + 4.0}] [expr {$centre_y + $strap_half}]
    strap VSS TopMetal2 y [expr {$x0}] [expr {$centre_y - $strap_half}] \
      [expr {$x0 - $vss_reach}] [expr {$centre_y + $strap_half}]
  }
}

# Core grid. The ring faces every supply pad, and the mesh reaches out to it
# over the keep-out on the top metals only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -pad_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Core supply enters only from the south and east pads, so the far
# north-west corner sets the static drop. TopMetal2 carries no signal and
# takes wide straps. The TopMetal1 straps carry the supply north, so they are
# wide, but the via stack down to each Metal1 rail is held to two cuts across,
# since it blocks Metal2 to Metal5 under it. At 6 um and an offset of 20 the
# VSS strap beside FIFO 7 covered only the last 0.76 um of the rails in the
# channel, too little for a via, and left them floating; at 8 um and 17 every
# rail gets its vias.
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 60.0 -offset 17.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -pitch 60.0 -offset 10.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}

# SRAMs lying flat: Metal5 straps across their upright Metal4 supply pins,
# joined to the TopMetal1 mesh
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
define_pdn_grid -name sram -macro -cells $srams -orient {R0 R180 MX MY} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The upright output buffer has its Metal4 pins running east-west, along
# Metal5, so a finer set of TopMetal1 straps crosses them with via stacks.
define_pdn_grid -name sram_upright -macro -cells $srams -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}

pdngen

foreach shape $south_vdd_straps {
  strap {*}$shape
}

# pdngen joins the VDD straps to the pads' own TopMetal1 pins with TopVia2
# arrays that land on the pads' internal vias and break TV2.a and TV2.b. The
# straps already meet each pad's TopMetal2 pin, so vias inside a supply pad go.
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    lappend pad_boxes [$inst getBBox]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $pad_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "Grid: $removed vias inside supply pads removed"

write_db $build/pdn.odb
