# Worst slack of the routed database on sign-off's parasitics, against sign-off
# MODE=func CORNERS=slow openroad -exit flow/eco_correlate.tcl
# Stops when setup or hold is more than 50 ps from sign-off's figure for the
# same mode and corner, since repair would then work on other delays.

source flow/setup.tcl
load_stage $::env(STAGE)
source flow/eco_parasitics.tcl
plain_names
set ::clock_tree_built 1
read_constraints sdc/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_signoff_parasitics $corners

set report [open $::env(SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $report]] checks slack figures]
close $report

set mismatch {}
foreach {side figure} {max setup min hold} {
  set ours [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set key ${figure}_slack_$::env(MODE)_[dict get $signoff_corners $corners]_ns
  set theirs [dict get $figures $key value]
  set apart [expr {abs($ours - $theirs)}]
  puts [format "CORRELATION %s %s %s: flow %.4f ns, sign-off %.4f ns, %.1f ps apart" \
    $::env(MODE) $corners $figure $ours $theirs [expr {1000 * $apart}]]
  if {$apart > 0.050} {
    lappend mismatch $figure
  }
}
if {[llength $mismatch] > 0} {
  error "$::env(MODE) at $corners: [join $mismatch { and }] more than 50 ps from sign-off"
}
