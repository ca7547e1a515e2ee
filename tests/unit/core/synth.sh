#!/usr/bin/env bash
# Size and worst register path of each core unit, synthesized alone on the slow corner
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/core/synth}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mode=${1:-area}
mkdir -p "$build"

# name, module, parameters
units=(
  "boundary nacalar_boundary"
  "correlator_0 nacalar_correlator -G SEGMENT=0"
  "correlator_1 nacalar_correlator -G SEGMENT=1"
  "correlator_2 nacalar_correlator -G SEGMENT=2"
  "correlator_3 nacalar_correlator -G SEGMENT=3"
  "collector_32 nacalar_collector -G CANDIDATES=32"
  "collector_24 nacalar_collector -G CANDIDATES=24"
  "output_writer nacalar_output_writer"
  "output_link nacalar_output_link"
)

# ABC runs the flow's own area script (ABC_AREA = 1) or its speed script,
# with the flow's driver and load
abc_script=$FLOW_HOME/scripts/abc_$mode.script
printf "set_driving_cell sg13g2_buf_4\nset_load 6.0\n" > "$build/abc.constr"

printf "%-14s %7s %10s %9s %9s\n" unit cells "area um2" "flops" "path ns"
for entry in "${units[@]}"; do
  set -- $entry
  name=$1
  module=$2
  shift 2
  dir=$build/$name.$mode
  mkdir -p "$dir"

  cat > "$dir/synth.ys" <<EOF
read_slang --ignore-assertions -D SYNTHESIS $* $root/rtl/$module.sv
hierarchy -top $module
synth -top $module -flatten
dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2
opt
setundef -zero
abc -script $abc_script -liberty $liberty -constr $build/abc.constr -D 7500 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -o $dir/stat.txt stat -liberty $liberty
write_verilog -noattr $dir/netlist.v
EOF
  yosys -q -l "$dir/yosys.log" "$dir/synth.ys" > /dev/null

  # Inputs come from registers of the unit before, outputs go to registers of the next
  cat > "$dir/sta.tcl" <<EOF
read_liberty $liberty
read_verilog $dir/netlist.v
link_design $module
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty 0.225 [get_clocks clk]
set_input_delay 0.4 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 0.2 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.01 [all_outputs]
report_checks -path_delay max -digits 3 > $dir/path.txt
report_worst_slack -max -digits 3
EOF
  sta -no_init -no_splash -exit "$dir/sta.tcl" > "$dir/sta.log" 2>&1

  cells=$(awk '$NF == "cells" {print $1; exit}' "$dir/stat.txt")
  area=$(awk '/Chip area for/ {print $NF; exit}' "$dir/stat.txt")
  flops=$(awk '$NF ~ /^sg13g2_(dfrbp|sdfbbp)/ {s += $1} END {print s + 0}' "$dir/stat.txt")
  arrival=$(awk '/data arrival time/ {print $1; exit}' "$dir/path.txt")
  printf "%-14s %7s %10.0f %9s %9s\n" "$name" "$cells" "$area" "$flops" "$arrival"
done
