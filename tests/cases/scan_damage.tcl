# Stitched design with one fault per scan rule, which scripts/check_chains must reject
# ODB=stitched.odb DAMAGED=damaged.odb [NETLIST=damaged.v] openroad -exit tests/cases/scan_damage.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Next cell on the chain, past any buffers that repair put on the way
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [$inst findITerm GATE_N] ne "NULL")} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set next [scan_successor [pin_net $inst X]]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}

# The flops of chain k in order, and the lockup latches between them
proc chain_cells {k} {
  set pad [[[[ord::get_db_block] findBTerm fe${k}_data\[0\]] getNet] getITerms]
  foreach iterm $pad {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set net [pin_net [$iterm getInst] p2c]
    }
  }
  set cells {}
  while {[set next [scan_successor $net]] ne "NULL"} {
    lappend cells $next
    set net [pin_net $next Q]
  }
  return $cells
}

# Chain 1 loses its first lockup latch, so a tree change goes unlatched
foreach cell [chain_cells 1] {
  if {[$cell findITerm GATE_N] ne "NULL"} {
    set before [pin_net $cell D]
    set after [scan_successor [pin_net $cell Q]]
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect $before
    foreach pin {D GATE_N RESET_B Q} {
      [$cell findITerm $pin] disconnect
    }
    odb::dbInst_destroy $cell
    break
  }
}

# Chain 2 skips its tenth flop, which then sits on no chain
set cells [lsearch -all -inline -not -regexp [lmap cell [chain_cells 2] {
  expr {[$cell findITerm GATE_N] eq "NULL" ? $cell : "latch"}
}] latch]
set skipped [lindex $cells 9]
set after [lindex $cells 10]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect [pin_net $skipped SCD]
[$skipped findITerm SCD] disconnect

# Chain 3 ends 100 flops early, on the output that the rest used to reach
set cells [chain_cells 3]
set last [lindex $cells end]
set early [lindex $cells end-100]
set after [scan_successor [pin_net $early Q]]
foreach pin {SCD D} {
  if {[$after findITerm $pin] ne "NULL" && [pin_net $after $pin] eq [pin_net $early Q]} {
    [$after findITerm $pin] disconnect
  }
}
foreach iterm [[pin_net $last Q] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD D}} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] && [string match _* [$inst getName]]} {
      $iterm disconnect
      $iterm connect [pin_net $early Q]
    }
  }
}

# Chain 4 ends on a synchronizer's first stage, taken out of its chain
foreach inst [$block getInsts] {
  if {[string match */u_write_running_sync/stage1_q* [$inst getName]]} {
    set first_stage $inst
  }
}
set second_stage [scan_successor [pin_net $first_stage Q]]
[$second_stage findITerm SCD] disconnect
[$second_stage findITerm SCD] connect [pin_net $first_stage SCD]
set cells [chain_cells 4]
set last [lindex $cells end]
[$first_stage findITerm SCD] disconnect
[$first_stage findITerm SCD] connect [pin_net $last Q]
foreach iterm [[pin_net $last Q] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $first_stage && ![[$inst getMaster] isSequential]
      && [string match _* [$inst getName]]} {
    $iterm disconnect
    $iterm connect [pin_net $first_stage Q]
  }
}

# Chain 6 no longer reaches its output mux
foreach iterm [[pin_net [lindex [chain_cells 6] end] Q] getITerms] {
  if {[$iterm isInputSignal] && [string match _* [[$iterm getInst] getName]]} {
    $iterm disconnect
  }
}

# One flop of chain 5 loses its scan enable
[[lindex [chain_cells 5] 20] findITerm SCE] disconnect

write_db $::env(DAMAGED)
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}
