# Timing repair on the built trees, in one mode at one corner
# MODE=shift CORNERS=fast REPAIR=hold openroad -exit flow/repair.tcl

source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints sdc/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells sg13g2_IOPad*]
estimate_parasitics -placement
puts "Repair: $::env(REPAIR) in $::env(MODE) at $corners"

# Hold keeps 50 ps in hand for routing. Legal places can move a new buffer
# far from where it was fitted, so each repair runs twice.
foreach pass {1 2} {
  if {$::env(REPAIR) eq "setup"} {
    repair_design
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap
  } else {
    repair_timing -hold -hold_margin 0.05
  }
  detailed_placement
  estimate_parasitics -placement
}

# Output pads
# Hold repair stops at an output pad, so a port still short of the margin
# gets delay cells in front of its pad, one at a time.
if {$::env(REPAIR) eq "hold"} {
  set added 0
  foreach port [all_outputs] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set pad_input {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad_input [get_pins [[$iterm getInst] getName]/c2p]
      }
    }
    while {1} {
      set path [find_timing_paths -path_delay min -to $port]
      if {$path eq "" || [get_property $path slack] >= 0.05} {
        break
      }
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pad_input] \
        -load_pins $pad_input -buffer_name pad_hold -net_name pad_hold_net
      estimate_parasitics -placement
      incr added
    }
  }
  puts "Repair: $added delay cells in front of output pads"
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_connect
check_supplies

write_db $build/cts.odb
