#!/bin/bash
# Synthesized size and worst path of each sorter stage at the slow corner: measure.sh CANDIDATES [plain|area] [place]
set -euo pipefail

candidates=${1:-32}
mode=${2:-plain}
place=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT_DIR:-$root/build/sorter}/measure_${candidates}_$mode
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
liberty=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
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

# Timing is checked with the scan flops that scan insertion will put in, their scan inputs tied off.
sed -e 's/sg13g2_dfrbpq_1 /sg13g2_sdfrbpq_1 /' -e "s/\.CLK(clk),/.CLK(clk), .SCD(1'b0), .SCE(1'b0),/" \
  "$out/netlist.v" > "$out/netlist_scan.v"

# Inputs come straight from the collector's registers, so they get a clock-to-output delay.
cat > "$out/constraints.tcl" <<'TCL'
create_clock -name core_clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_input_delay -clock core_clk 0.5 [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_dfrbp_1 -pin Q [delete_from_list [all_inputs] [get_ports clk]]
set_timing_derate -late 1.05
set_false_path -from [get_ports rst_n]
TCL

# A flop's stage is one more than that of the start of its worst path, so each stage gets its worst arrival.
cat > "$out/stages.tcl" <<'TCL'
proc stage_report {} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [file dirname [get_full_name [get_property $path startpoint]]]
    set end [file dirname [get_full_name [get_property $path endpoint]]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend rows [list $start $end $arrival [get_property $path slack]]
  }
  set stage(.) 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach row $rows {
      lassign $row start end
      if {[info exists stage($start)] && ![info exists stage($end)]} {
        set stage($end) [expr {$stage($start) + 1}]
        set changed 1
      }
    }
  }
  foreach row $rows {
    lassign $row start end arrival slack
    set k $stage($end)
    if {![info exists worst($k)] || $slack < [lindex $worst($k) 1]} {
      set worst($k) [list $arrival $slack $end]
    }
  }
  foreach k [lsort -integer [array names worst]] {
    lassign $worst($k) arrival slack end
    puts [format "stage %d  arrival %.3f ns  slack %.3f ns  at %s" $k $arrival $slack $end]
  }
}
TCL

cat > "$out/sta.tcl" <<TCL
read_liberty $liberty
read_verilog $out/netlist_scan.v
link_design nacalar_sorter
source $out/constraints.tcl
source $out/stages.tcl
puts "=== no wire load"
stage_report
puts "=== wire load 30k"
set_wire_load_model -name 30k
stage_report
report_checks -path_delay max -fields {fanout cap slew} -digits 3
TCL
sta -no_init -exit "$out/sta.tcl" > "$out/sta.txt" 2>&1
grep -E "Chip area|cells$" "$out/stat.txt" | head -3
echo "   scan flops add $(grep -c 'sg13g2_sdfrbpq_1 ' "$out/netlist_scan.v") x 14.5 um2 (sdfrbpq_1 against dfrbpq_1)"
grep -E "^(===|stage)" "$out/sta.txt"

# Optional placement alone at the chip's 53% utilization, with the flow's wire RC, repair and timing repair
if [ "$place" = place ]; then
  cat > "$out/place.tcl" <<TCL
set_thread_count $threads
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $liberty
read_verilog $out/netlist_scan.v
link_design nacalar_sorter
source $out/constraints.tcl
source $out/stages.tcl
initialize_floorplan -utilization 53 -aspect_ratio 1 -core_space 10 -site CoreSite
source $FLOW_HOME/platforms/ihp-sg13g2/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6
source $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
puts "=== placed"
stage_report
repair_design
repair_timing -setup
estimate_parasitics -placement
puts "=== placed and repaired"
stage_report
report_design_area
report_checks -path_delay max -fields {fanout cap slew} -digits 3
TCL
  openroad -no_init -exit "$out/place.tcl" > "$out/place.txt" 2>&1
  grep -E "^(===|stage|Design area)" "$out/place.txt"
fi
