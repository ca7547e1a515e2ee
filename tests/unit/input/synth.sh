#!/usr/bin/env bash
# Synthesized size and worst register path of the input units, slow corner
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/input}/synth
mkdir -p "$out"
cd "$root"

lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
dont_use="-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2"

synth_unit() {
  local top=$1
  local period_ps=$2
  shift 2
  yosys -q -l "$out/$top.yosys.log" -p "
    read_liberty -lib $sram_lib
    read_slang --ignore-assertions --top $top $*
    hierarchy -top $top
    synth -top $top -flatten
    rename -wire t:\$_*DFF*
    dfflibmap -liberty $lib $dont_use
    abc -liberty $lib $dont_use -D $period_ps
    opt_clean -purge
    hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
    tee -o $out/$top.stat.txt stat -liberty $lib -liberty $sram_lib
    write_verilog -noattr $out/$top.v
  "
}

synth_unit nacalar_input 12500 rtl/nacalar_sync.sv rtl/nacalar_input.sv
synth_unit nacalar_fifo_read 7500 rtl/nacalar_sync.sv rtl/nacalar_fifo_read.sv
synth_unit nacalar_fifo_bank 7500 rtl/nacalar_bist_compare.sv rtl/nacalar_fifo_ram.sv rtl/nacalar_fifo_bank.sv

# Worst paths, with the pad budget on the front-end ports
cat > "$out/sta.tcl" <<STA
read_liberty $lib
read_liberty $sram_lib

read_verilog $out/nacalar_input.v
link_design nacalar_input
create_clock -name fe_clk -period 12.5 [get_ports fe_clk]
set_clock_uncertainty 0.375 [get_clocks fe_clk]
set_input_delay -clock fe_clk -max 5.6 [get_ports fe_data*]
set_input_delay -clock fe_clk -min 1.0 [get_ports fe_data*]
set_input_delay -clock fe_clk 0 [get_ports {port_enable* beat_phase}]
set_output_delay -clock fe_clk 0 [all_outputs]
set_false_path -from [get_ports {read_pointer_gray* read_side_running fe_base_rst_n fe_rst_n}]
puts "== nacalar_input, fe_data pads"
report_checks -path_delay max -from [get_ports fe_data*]
puts "== nacalar_input, registers"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]

read_verilog $out/nacalar_fifo_read.v
link_design nacalar_fifo_read
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty 0.225 [get_clocks core_clk]
set_false_path -from [get_ports {write_pointer_gray* write_side_running core_rst_n}]
puts "== nacalar_fifo_read, registers"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]

read_verilog $out/nacalar_fifo_bank.v
link_design nacalar_fifo_bank
create_clock -name write_clk -period 12.5 [get_ports write_clk]
create_clock -name read_clk -period 7.5 [get_ports read_clk]
set_clock_groups -asynchronous -group write_clk -group read_clk
puts "== nacalar_fifo_bank, SRAM pins and registers"
report_checks -path_delay max -group_path_count 2
STA
sta -no_splash -exit "$out/sta.tcl" > "$out/sta.txt"

printf '%-20s %8s %8s %12s\n' unit cells ties area_um2
for top in nacalar_input nacalar_fifo_read nacalar_fifo_bank; do
  cells=$(grep -m1 -E 'cells$' "$out/$top.stat.txt" | awk '{print $1}')
  ties=$(awk '/sg13g2_tie(hi|lo)$/ {sum += $1} END {print sum + 0}' "$out/$top.stat.txt")
  area=$(grep -m1 'Chip area' "$out/$top.stat.txt" | awk '{print $NF}')
  printf '%-20s %8s %8s %12s\n' "$top" "$cells" "$ties" "$area"
done
grep -E '^==|^Startpoint|^Endpoint|slack \(' "$out/sta.txt"
