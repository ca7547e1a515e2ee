# Supply grid edits of release 1.3, on the repaired and routed database
# BUILD=build/eco13/flow openroad -exit eco13/supply.tcl
#
# Two faults of release 1.0's grid lie where the kit's own cells meet it,
# and are edited here in the special wiring alone. No cell, signal wire or
# pin moves.
#
# 1. Each core supply pad's bond pad holds a TopVia2 array of the grid (35 by
#    35 cuts across the whole 70 x 70 um pad), which joins the bond pad's
#    TopMetal1 and TopMetal2 pins. The bond pad already joins them with its
#    own 144 cuts on another pitch, so the two sets of cuts overlap and stand
#    closer than 1.06 um (TV2.a, TV2.b). The grid's arrays carry no current
#    that the bond pad's own do not, and are removed.
# 2. The core ring runs VDD outside and VSS inside, 10 um wide and 3 um apart.
#    On the south and north sides both rings are TopMetal2, where a line wider
#    than 5 um needs 5 um of space over a run of more than 50 um (TM2.bR). The
#    VSS ring's TopMetal2 gives up the 2 um next to the VDD ring there, and
#    each TopMetal1 to TopMetal2 via array under that edge is made again with
#    the rows that fit in what is left, at the kit's 0.5 um enclosure.

set build $::env(BUILD)
read_db $build/repaired.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# TopVia2 rules (TV2.a, TV2.b, TV2.c, TV2.d) and the TopMetal2 wide-line
# space (TM2.bR), in database units
set cut [expr {round(0.90 * $dbu)}]
set cut_space [expr {round(1.06 * $dbu)}]
set enclosure [expr {round(0.50 * $dbu)}]
set wide_space [expr {round(5.0 * $dbu)}]
set wide_width [expr {round(5.0 * $dbu)}]
set wide_run [expr {round(50.0 * $dbu)}]

set top_metal2 [$tech findLayer TopMetal2]
proc via_name {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [$via getName]
}

# 1. Grid vias inside bond pads
set bond_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    lappend bond_boxes [$inst getBBox]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach box $bond_boxes {
        if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] &&
            [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
          puts "Supply: $net_name via [via_name $sbox] at ([um [$sbox xMin]] [um [$sbox yMin]]) removed from a bond pad"
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "Supply: $removed grid vias removed from bond pads"
if {$removed == 0} {
  error "no grid via was found in a bond pad: the start database is not the one this edit was written for"
}

# 2. Ring sides closer than the wide-line space
proc ring_boxes {net_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "RING" && [$sbox getTechLayer] eq $::top_metal2} {
        lappend found [list $swire $sbox]
      }
    }
  }
  return $found
}

set narrowed {}
foreach pair [ring_boxes VSS] {
  lassign $pair swire inner
  set x0 [$inner xMin]; set y0 [$inner yMin]; set x1 [$inner xMax]; set y1 [$inner yMax]
  set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
  foreach other [ring_boxes VDD] {
    set outer [lindex $other 1]
    if {$horizontal} {
      set run [expr {min($x1, [$outer xMax]) - max($x0, [$outer xMin])}]
      set below [expr {$y0 - [$outer yMax]}]
      set above [expr {[$outer yMin] - $y1}]
    } else {
      set run [expr {min($y1, [$outer yMax]) - max($y0, [$outer yMin])}]
      set below [expr {$x0 - [$outer xMax]}]
      set above [expr {[$outer xMin] - $x1}]
    }
    if {$run <= $wide_run} {
      continue
    }
    # The VDD ring is outside: below or left of the south and west sides
    if {$below >= 0 && $below < $wide_space} {
      set edge low
      set short [expr {$wide_space - $below}]
    } elseif {$above >= 0 && $above < $wide_space} {
      set edge high
      set short [expr {$wide_space - $above}]
    } else {
      continue
    }
    if {$horizontal} {
      if {$edge eq "low"} { set y0 [expr {$y0 + $short}] } else { set y1 [expr {$y1 - $short}] }
    } else {
      if {$edge eq "low"} { set x0 [expr {$x0 + $short}] } else { set x1 [expr {$x1 - $short}] }
    }
    set kept [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    if {$kept <= $wide_width} {
      error "the VSS ring would be [um $kept] um wide"
    }
    puts "Supply: VSS ring side ([um [$inner xMin]] [um [$inner yMin]]) to ([um [$inner xMax]] [um [$inner yMax]]) \
      was [um [expr {$wide_space - $short}]] um from VDD over [um $run] um; now ([um $x0] [um $y0]) to ([um $x1] [um $y1])"
    set old [list [$inner xMin] [$inner yMin] [$inner xMax] [$inner yMax]]
    set layer [$inner getTechLayer]
    odb::dbSBox_destroy $inner
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 RING
    lappend narrowed [list $horizontal $old [list $x0 $y0 $x1 $y1]]
    break
  }
}
puts "Supply: [llength $narrowed] VSS ring sides narrowed"
if {[llength $narrowed] == 0} {
  error "no ring side was closer than the wide-line space: the start database is not the one this edit was written for"
}

# Via arrays whose TopMetal2 reached into what a ring side gave up: fewer
# rows (or columns) of cuts, centred across what the side keeps, at the same
# pitch, with the same enclosure along the ring
proc fitted_via {old horizontal across} {
  set params [$old getViaParams]
  set count [expr {($across - 2 * $::enclosure + $::cut_space) / ($::cut + $::cut_space)}]
  if {$count < 1} {
    error "no cut fits across [um $across] um"
  }
  set margin [expr {($across - $count * $::cut - ($count - 1) * $::cut_space) / 2}]
  if {$horizontal} {
    $params setNumCutRows $count
    $params setYTopEnclosure $margin
    $params setYBottomEnclosure [expr {min([$params getYBottomEnclosure], $margin)}]
  } else {
    $params setNumCutCols $count
    $params setXTopEnclosure $margin
    $params setXBottomEnclosure [expr {min([$params getXBottomEnclosure], $margin)}]
  }
  set name [format "%s_fit_%d_%d" [$old getName] [$params getNumCutRows] [$params getNumCutCols]]
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$old getViaGenerateRule]
    $via setViaParams $params
  }
  return $via
}

# The TopMetal2 box of a via sbox, or {} where it has none
proc top_box {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  lassign [$sbox getViaXY] vx vy
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::top_metal2} {
      return [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
        [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
    }
  }
  return {}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}]
}

set remade 0
foreach side $narrowed {
  lassign $side horizontal old new
  lassign $new x0 y0 x1 y1
  foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set box [top_box $sbox]] eq "" || ![overlaps $box $old] || [inside $box $new]} {
        continue
      }
      set old_via [$sbox getBlockVia]
      if {$old_via eq "NULL"} {
        error "VSS via [via_name $sbox] reaches past a narrowed ring side and is not a generated array"
      }
      lassign $box bx0 by0 bx1 by1
      lassign [$sbox getViaXY] vx vy
      if {$horizontal} {
        set from [expr {max($by0, $y0)}]
        set to [expr {min($by1, $y1)}]
        set vy [expr {($from + $to) / 2}]
      } else {
        set from [expr {max($bx0, $x0)}]
        set to [expr {min($bx1, $x1)}]
        set vx [expr {($from + $to) / 2}]
      }
      set via [fitted_via $old_via $horizontal [expr {$to - $from}]]
      puts "Supply: VSS via [$old_via getName] at ([um [lindex [$sbox getViaXY] 0]] [um [lindex [$sbox getViaXY] 1]]) made again as [$via getName] at ([um $vx] [um $vy])"
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $via $vx $vy $type
      incr remade
    }
  }
}
puts "Supply: $remade via arrays made again on the narrowed ring sides"

# The result: no VSS via's TopMetal2 reaches into what a side gave up, and no
# TopMetal2 ring side stands closer than the wide-line space to the other
# net's over a long run
foreach side $narrowed {
  lassign $side horizontal old new
  foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [set box [top_box $sbox]] ne "" && [overlaps $box $old] && ![inside $box $new]} {
        error "VSS via [via_name $sbox] at ([um [lindex $box 0]] [um [lindex $box 1]]) reaches past a narrowed ring side"
      }
    }
  }
}
foreach pair [ring_boxes VSS] {
  set inner [lindex $pair 1]
  foreach other [ring_boxes VDD] {
    set outer [lindex $other 1]
    set gap_x [expr {max([$inner xMin] - [$outer xMax], [$outer xMin] - [$inner xMax])}]
    set gap_y [expr {max([$inner yMin] - [$outer yMax], [$outer yMin] - [$inner yMax])}]
    set run_x [expr {min([$inner xMax], [$outer xMax]) - max([$inner xMin], [$outer xMin])}]
    set run_y [expr {min([$inner yMax], [$outer yMax]) - max([$inner yMin], [$outer yMin])}]
    if {($gap_y >= 0 && $gap_y < $wide_space && $run_x > $wide_run) ||
        ($gap_x >= 0 && $gap_x < $wide_space && $run_y > $wide_run)} {
      error "TopMetal2 ring sides still closer than 5 um at ([um [$inner xMin]] [um [$inner yMin]])"
    }
  }
}

write_db $build/6_final.odb
write_def $build/6_final.def
puts "Supply: 6_final.odb and 6_final.def written"
