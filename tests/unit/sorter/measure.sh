#!/bin/bash
# Synthesized cells and worst path of each sorter stage at the slow corner, for one CANDIDATES value
set -euo pipefail

candidates=${1:-32}
mode=${2:-plain}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/sorter/measure_${candidates}_$mode
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# ABC maps plainly against the clock period, or (area) with the flow's own script, driver and load, which
# adds buffers and sizing.
if [ "$mode" = area ]; then
  printf "set_driving_cell sg13g2_buf_4\nset_load 6.0\n" > "$out/abc.constr"
  abc="abc -script $FLOW_HOME/scripts/abc_area.script -liberty $liberty -constr $out/abc.constr -D 7500"
else
  abc="abc -liberty $liberty -D 7500"
fi

# Assertions are simulation checks, so they are dropped before mapping.
yosys -q -l "$out/yosys.log" -p "
  read_verilog -defer -sv $root/rtl/nacalar_sorter.sv
  chparam -set CANDIDATES $candidates nacalar_sorter
  hierarchy -top nacalar_sorter
  proc
  chformal -remove
  synth -top nacalar_sorter -flatten
  dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2
  autoname
  $abc
  opt_clean
  tee -o $out/stat.txt stat -liberty $liberty
  write_verilog -noattr $out/netlist.v
"

# Inputs come straight from the collector's registers, so they get a clock-to-output delay.
cat > "$out/sta.tcl" <<TCL
read_liberty $liberty
read_verilog $out/netlist.v
link_design nacalar_sorter
create_clock -name core_clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_input_delay -clock core_clk 0.5 [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_dfrbp_1 -pin Q [delete_from_list [all_inputs] [get_ports clk]]
set_timing_derate -late 1.05
set_false_path -from [get_ports rst_n]
# A flop's stage is one more than that of the start of its worst path, so each stage gets its worst arrival.
proc stage_report {} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 ]
  set rows {}
  foreach path \$paths {
    set start [file dirname [get_full_name [get_property \$path startpoint]]]
    set end [file dirname [get_full_name [get_property \$path endpoint]]]
    lappend rows [list \$start \$end [get_property [lindex [get_property \$path points] end] arrival] [get_property \$path slack]]
  }
  set stage(.) 0
  set changed 1
  while {\$changed} {
    set changed 0
    foreach row \$rows {
      lassign \$row start end
      if {[info exists stage(\$start)]} {
        set from \$stage(\$start)
      } else {
        continue
      }
      if {![info exists stage(\$end)]} {
        set stage(\$end) [expr {\$from + 1}]
        set changed 1
      }
    }
  }
  foreach row \$rows {
    lassign \$row start end arrival slack
    set k \$stage(\$end)
    if {![info exists worst(\$k)] || \$slack < [lindex \$worst(\$k) 1]} {
      set worst(\$k) [list \$arrival \$slack \$end]
    }
  }
  foreach k [lsort -integer [array names worst]] {
    lassign \$worst(\$k) arrival slack end
    puts [format "stage %d  arrival %.3f ns  slack %.3f ns  at %s" \$k \$arrival \$slack \$end]
  }
}

puts "=== no wire load"
stage_report
puts "=== wire load 30k"
set_wire_load_model -name 30k
stage_report
report_checks -path_delay max -fields {fanout cap slew} -digits 3
TCL
sta -no_init -exit "$out/sta.tcl" > "$out/sta.txt" 2>&1
grep -E "Chip area|cells$" "$out/stat.txt" | head -3
grep -E "^(===|stage)" "$out/sta.txt"
