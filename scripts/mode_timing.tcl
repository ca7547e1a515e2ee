# Worst slack by mode and capture clock on a placed or clock-tree database
# ODB=build/flow/detail_place.odb MODE=func openroad -exit scripts/mode_timing.tcl

source flow/setup.tcl
read_db $::env(ODB)
source $::platform_dir/setRC.tcl
set mode $::env(MODE)
read_sdc sdc/$mode.sdc
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# One line for each clock that captures, and one for bounded outputs
proc summary {side label paths} {
  set count 0
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  if {$worst ne ""} {
    puts [format "TIMING %-8s %-5s %-10s wns %8.3f tns %10.3f failing %5d" \
      $::mode $side $label $worst $total $count]
  }
}
foreach side {max min} {
  foreach clock [all_clocks] {
    summary $side [get_name $clock] [find_timing_paths -path_delay $side -to $clock \
      -group_path_count 100000 -endpoint_path_count 1 -corner [expr {$side eq "max" ? "slow" : "fast"}]]
  }
  set bounded {}
  foreach path [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000 \
      -endpoint_path_count 1 -corner [expr {$side eq "max" ? "slow" : "fast"}]] {
    if {[get_property $path endpoint_clock] eq ""} {
      lappend bounded $path
    }
  }
  summary $side outputs $bounded
}

if {[info exists ::env(PATHS)]} {
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $::env(PATHS)
}
