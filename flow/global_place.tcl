# Global placement, scan stitching and electrical repair

source flow/setup.tcl
load_stage pdn
check_macros
read_constraints $::env(SDC)
check_constraints

# Repair leaves the pads and the board side of every pad alone.
set_dont_use [get_lib_cells sg13g2_IOPad*]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# Test clock muxes and the divider
# The three muxes and half_divider_q sit side by side at the core's south
# edge, just north of the core_clk pad, so that in test mode the fe, half and
# ring trees start from the same point as the core tree. Ten sites between
# them leave room for resizing.
set block [ord::get_db_block]
set pad_box [[$block findInst u_pad_core_clk] getBBox]
set pad_centre [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set core [$block getCoreArea]
set root_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_core/u_clocks/u_(fe|half|ring)_mux/u_mux$} $name] ||
      ([string match u_core/u_clocks/half_divider_q* $name] && [[$inst getMaster] isSequential])} {
    lappend root_cells $inst
  }
}
if {[llength $root_cells] != 4} {
  error "expected three clock muxes and the divider, found [llength $root_cells] cells"
}
set row_orient ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [$core yMin]} {
    set row_orient [$row getOrient]
    set site_width [[$row getSite] getWidth]
  }
}
set gap [expr {10 * $site_width}]
set width [expr {3 * $gap}]
foreach inst $root_cells {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {[$core xMin] + (($pad_centre - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
foreach inst $root_cells {
  $inst setOrient $row_orient
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
  incr x [expr {[[$inst getMaster] getWidth] + $gap}]
}

# Scan enable gate
# The gate is built here, ahead of placement, and the stitcher then uses it.
# repair_design after stitching only visits drivers that existed when the
# placer last kept its repairs, so a gate made by the stitcher left the scan
# enable net unbuffered with 5,328 loads.
if {[$block findNet scan_enable] eq "NULL"} {
  set test_mode_net NULL
  foreach inst [$block getInsts] {
    if {[string match u_core/u_tap/test_mode_q* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
      set test_mode_net [[$inst findITerm Q] getNet]
    }
  }
  set enable_pad_net NULL
  foreach iterm [[[$block findBTerm fe1_data\[1\]] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      set enable_pad_net [[$pad findITerm p2c] getNet]
    }
  }
  if {$test_mode_net eq "NULL" || $enable_pad_net eq "NULL"} {
    error "no test_mode register or fe1_data\[1\] pad for the scan enable gate"
  }
  set enable_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_2] scan_enable_gate]
  [$enable_gate findITerm A] connect $test_mode_net
  [$enable_gate findITerm B] connect $enable_pad_net
  [$enable_gate findITerm X] connect [odb::dbNet_create $block scan_enable]
}

# Timing- and routability-driven placement
# The divider's output net is data to the timer and also the source path of
# half_clk and out_clk. The placer's rebuffering of that net aborts OpenSTA
# (RequiredCmp::requiredsSave, signal 6), so the four root cells and the nets
# they drive are held dont_touch while the placer runs. They are released
# before stitching, which hangs lockup latches on the tree nets, and before
# repair_design.
set root_nets {}
foreach inst $root_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend root_nets [$iterm getNet]
    }
  }
}
foreach net $root_nets {
  $net setDoNotTouch 1
}
global_placement -density 0.55 -routability_driven -timing_driven
foreach inst $root_cells {
  $inst setDoNotTouch 0
}
foreach net $root_nets {
  $net setDoNotTouch 0
}

# Scan chains by placement, once the flops have their places
if {[file exists flow/stitch.tcl]} {
  source flow/stitch.tcl
  stitch_scan_chains
  check_constraints
}

# Mode nets
# test_mode, the scan enable behind it and the other mode registers are held
# by case analysis in every mode, and repair leaves constant nets alone. The
# case analysis is lifted here so that their fanout gets buffers as well.
unset_case_analysis [get_pins {u_core/u_tap/test_mode_q*/Q u_core/u_tap/bist_mode_q*/Q
  u_core/u_tap/clock_select_q*/Q u_core/u_tap/mode_hold_q*/Q}]
estimate_parasitics -placement
repair_design

# New buffers and gates on the grid
global_connect
check_supplies 0

write_db $build/global_place.odb
