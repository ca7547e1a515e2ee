#!/bin/sh
# Drives one random pin sequence into the kit's behavioural 256x32 model and into ours, and compares every read
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/sram_unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$root/tests/unit/sram
mkdir -p "$build/kit" "$build/own"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module sram_compare_tb"
verilator $flags -DFUNCTIONAL --Mdir "$build/kit" $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$here/sram_compare_tb.sv" > "$build/kit.log" 2>&1 || { tail "$build/kit.log"; exit 1; }
verilator $flags --Mdir "$build/own" "$root/model/nacalar_model_pkg.sv" "$root/tb/nacalar_tb_pkg.sv" \
  "$root/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv" "$here/sram_compare_tb.sv" > "$build/own.log" 2>&1 || { tail "$build/own.log"; exit 1; }
"$build/kit/Vsram_compare_tb" | grep -v '^-' > "$build/kit.out"
"$build/own/Vsram_compare_tb" | grep -v '^-' > "$build/own.out"
lines=$(wc -l < "$build/kit.out")
if [ "$lines" -lt 4000 ]; then
  echo "the kit's model printed only $lines lines"
  exit 1
fi
if ! cmp -s "$build/kit.out" "$build/own.out"; then
  diff "$build/kit.out" "$build/own.out" | head -5
  echo "SRAM model differs from the kit's"
  exit 1
fi
echo "SRAM model matches the kit's over $lines reads"
