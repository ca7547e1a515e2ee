#!/usr/bin/env bash
# Size and worst register path of each control unit, synthesized alone on the slow corner
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/control/synth
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$build"

# name, module, clock ports with their periods in ns, then parameters
units=(
  "clocks nacalar_clocks core_clk:7.5,fe_clk_in:12.5,ring_clk_in:100"
  "tap nacalar_tap tck:100"
  "bist nacalar_bist core_clk:7.5"
  "ring nacalar_ring ring_clk:100"
  "fe_port nacalar_config_port ring_clk:100,domain_clk:12.5 -G CONFIG_BITS=10 -G STATUS_BITS=256 -G CONFIG_RESET=255"
  "core_port nacalar_config_port ring_clk:100,domain_clk:7.5 -G CONFIG_BITS=50 -G STATUS_BITS=64"
  "fe_counter nacalar_counter clk:12.5 -G AMOUNT_BITS=4"
  "core_counter nacalar_counter clk:7.5 -G AMOUNT_BITS=6"
)
wrappers="$root/rtl/nacalar_sync.sv $root/rtl/nacalar_reset_sync.sv $root/rtl/nacalar_clock_mux.sv $root/rtl/nacalar_clock_gate.sv"

printf "set_driving_cell sg13g2_buf_4\nset_load 6.0\n" > "$build/abc.constr"

printf "%-13s %7s %10s %7s %10s\n" unit cells "area um2" flops "slack ns"
for entry in "${units[@]}"; do
  set -- $entry
  name=$1
  module=$2
  clocks=$3
  shift 3
  dir=$build/$name
  mkdir -p "$dir"

  cat > "$dir/synth.ys" <<EOS
read_liberty -lib $liberty
read_slang --ignore-assertions $* $wrappers $root/rtl/$module.sv --top $module
hierarchy -top $module
synth -top $module -flatten
dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_area.script -liberty $liberty -constr $build/abc.constr -D 7500 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -o $dir/stat.txt stat -liberty $liberty
write_verilog -noattr $dir/netlist.v
EOS
  yosys -q -l "$dir/yosys.log" "$dir/synth.ys" > /dev/null

  # Each clock alone, 3% setup uncertainty; inputs and outputs at registers of the neighbouring units
  {
    echo "read_liberty $liberty"
    echo "read_verilog $dir/netlist.v"
    echo "link_design $module"
    for clock in ${clocks//,/ }; do
      port=${clock%%:*}
      period=${clock##*:}
      echo "create_clock -name $port -period $period [get_ports $port]"
      echo "set_clock_uncertainty [expr {0.03 * $period}] [get_clocks $port]"
    done
    echo "set_clock_groups -asynchronous $(for clock in ${clocks//,/ }; do echo -n "-group ${clock%%:*} "; done)"
    echo "set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]"
    echo "set_load 0.01 [all_outputs]"
    echo "report_checks -path_delay max -digits 3 -group_path_count 1 > $dir/path.txt"
    echo "report_worst_slack -max -digits 3"
  } > "$dir/sta.tcl"
  sta -no_init -no_splash -exit "$dir/sta.tcl" > "$dir/sta.log" 2>&1

  cells=$(awk '$NF == "cells" {print $1; exit}' "$dir/stat.txt")
  area=$(awk '/Chip area for/ {print $NF; exit}' "$dir/stat.txt")
  flops=$(awk '$NF ~ /^sg13g2_(dfrbp|sdfbbp|dfrbpq)/ {s += $1} END {print s + 0}' "$dir/stat.txt")
  slack=$(awk '/worst slack/ {print $NF; exit}' "$dir/sta.log")
  printf "%-13s %7s %10.0f %7s %10s\n" "$name" "$cells" "$area" "$flops" "${slack:-none}"
done
