# One fault of the kind FAULT names, which the flow's own checks must stop on:
# unmatched (a constraint that names nothing), unconstrained (front-end
# ports without their input delays), macro (an SRAM off the site grid) or
# supply (a cell's VDD pin left open)
# FAULT=macro openroad -exit tests/cases/flow_faults.tcl

source flow/setup.tcl
load_stage pdn
set block [ord::get_db_block]
set fault $::env(FAULT)

# Damaged copies of the constraints, read from a folder of their own
set copy [file normalize $build/faults/$fault]
file delete -force $copy
file mkdir $copy/sdc
foreach file [glob sdc/*.sdc] {
  set text [read [set channel [open $file]]]
  close $channel
  if {$fault eq "unmatched" && [file tail $file] eq "functional.sdc"} {
    append text "set_false_path -hold -to \[get_pins u_core/u_input/no_such_register/D\]\n"
  }
  if {$fault eq "unconstrained" && [file tail $file] eq "functional.sdc"} {
    regsub -all -line {^set_input_delay -clock fe_clk .*$} $text {} text
  }
  set channel [open $copy/sdc/[file tail $file] w]
  puts -nonewline $channel $text
  close $channel
}

switch $fault {
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[lindex $location 0] - 1000}] [lindex $location 1]
        $inst setPlacementStatus FIRM
        break
      }
    }
    check_macros
  }
  supply {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supplies
  }
  default {
    cd $copy
    read_constraints sdc/func.sdc
    check_constraints
  }
}
puts "the $fault fault was not found"
