#!/bin/bash
# Control unit benches on Icarus: each must pass, and must fail when run with +wrong
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/control
mkdir -p "$build"
cd "$root"

here=tests/unit/control
common="$here/cells.sv rtl/nacalar_sync.sv rtl/nacalar_reset_sync.sv rtl/nacalar_clock_mux.sv rtl/nacalar_clock_gate.sv rtl/nacalar_clocks.sv"
declare -A sources=(
  [tb_ring]="rtl/nacalar_ring.sv rtl/nacalar_config_port.sv rtl/nacalar_counter.sv"
  [tb_tap]="rtl/nacalar_tap.sv"
  [tb_bist]="$here/memory_stand_in.sv rtl/nacalar_tap.sv rtl/nacalar_bist.sv rtl/nacalar_fifo_ram.sv rtl/nacalar_buffer_ram.sv rtl/nacalar_bist_compare.sv"
)

failures=0
for bench in tb_ring tb_tap tb_bist; do
  if ! iverilog -g2012 -o "$build/$bench.vvp" -s "$bench" "$here/$bench.sv" $common ${sources[$bench]} \
       > "$build/$bench.compile.log" 2>&1; then
    echo "$bench: compile failed, see $build/$bench.compile.log"
    failures=$((failures + 1))
    continue
  fi

  vvp -n "$build/$bench.vvp" > "$build/$bench.log" 2>&1
  if grep -q "^FAIL" "$build/$bench.log" || ! grep -q "^PASS $bench\$" "$build/$bench.log"; then
    echo "$bench: FAIL"
    grep "^FAIL" "$build/$bench.log" | head -20
    failures=$((failures + 1))
  else
    echo "$bench: pass"
  fi

  # A deliberately wrong expectation must be reported
  vvp -n "$build/$bench.vvp" +wrong > "$build/$bench.wrong.log" 2>&1
  if grep -q "^FAIL $bench" "$build/$bench.wrong.log"; then
    echo "$bench +wrong: fails as it should"
  else
    echo "$bench +wrong: passed, so the bench checks nothing"
    failures=$((failures + 1))
  fi
done

exit $((failures != 0))
