# Libraries, corners and layer settings read by every stage

set build $::env(BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count $::env(NUM_CORES)

# Slow and fast corners, or one of them where CORNERS says so. A generated
# clock's latency mixes the corners of one session, so forwarded clocks and
# hold are judged with one corner loaded.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
foreach corner $corners {
  lassign [dict get $libraries $corner] cells pads memory_corner
  read_liberty -corner $corner $platform_dir/lib/$cells.lib
  read_liberty -corner $corner $platform_dir/lib/$pads.lib
  foreach memory $memories {
    read_liberty -corner $corner $sram_dir/lib/${memory}_$memory_corner.lib
  }
}

proc load_stage {name} {
  read_db $::build/$name.odb
  set_wire_parasitics
}

# Wire parasitics of the estimates
# The platform's figures, fitted on other designs, read R5's sorter paths
# 2 ns better than sign-off. These per-um figures come from sign-off's
# extraction of R5 (runs/rc_calibration.rst), with capacitance scaled by
# 1.12 at slow and 0.88 at fast as sign-off does. Metal1 carries no routing
# and keeps the platform's figures. Units are kohm and pF.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set factors {slow 1.12 fast 0.88}
  foreach corner $::corners {
    set factor [dict get $factors $corner]
    foreach {layer capacitance} {Metal2 1.75e-4 Metal3 1.67e-4 Metal4 1.90e-4 Metal5 1.91e-4} {
      set_layer_rc -corner $corner -layer $layer -resistance 4.4e-4 \
        -capacitance [expr {$capacitance * $factor}]
    }
    foreach {via resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -resistance 4.4e-4 -capacitance [expr {1.84e-4 * $factor}]
    set_wire_rc -corner $corner -clock -resistance 4.4e-4 -capacitance [expr {1.62e-4 * $factor}]
  }
}

# Reads an SDC and stops on any name that matches nothing
proc read_constraints {file} {
  utl::redirectStringBegin
  read_sdc $file
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  if {[regexp {not found|no valid objects} $report]} {
    error "$file names objects that are not in the design"
  }
}

# Stops on unconstrained endpoints, ports without a delay, unclocked
# registers, loops and bad generated clocks. Scan pins that stitching has not
# reached yet and the port of a forwarded clock are no faults.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -loops -generated_clocks
  set report [utl::redirectStringEnd]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set faults {}
  set unstitched 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {![string match "  *" $line] || $name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {[regexp {/(SCD|SCE)$} $name] && $pin ne "NULL" &&
        [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      incr unstitched
    } elseif {$name ni $clock_ports} {
      lappend faults $name
    }
  }
  puts "Constraints: $unstitched scan pins wait for stitching"
  if {[llength $faults] > 0} {
    puts -nonewline $report
    error "the constraints leave [llength $faults] points untimed: [lrange $faults 0 9]"
  }
}

# Stops on a macro outside the core, off the site grid, movable or on top of
# another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 ||
        ([$box yMin] - [$core yMin]) % $row_height != 0} {
      error "$name is off the site grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "$name is not fixed in place"
    }
    foreach other $boxes {
      if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
          [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
        error "$name overlaps another macro"
      }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macros: [llength $boxes] legal"
}

# Stops on a supply pin off its net and, once cells are legal, on a grid in
# several pieces
proc check_supplies {{legal 1}} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating] > 0} {
    error "supply pins left unconnected: [lrange $floating 0 9]"
  }
  if {!$legal} {
    return
  }
  foreach net {VDD VSS} {
    utl::redirectStringBegin
    check_power_grid -net $net
    set report [utl::redirectStringEnd]
    puts -nonewline $report
    if {[regexp {PSM-00(38|39|69)} $report]} {
      error "$net grid is not connected everywhere"
    }
  }
}
