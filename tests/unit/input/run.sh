#!/usr/bin/env bash
# Unit bench of nacalar_input, nacalar_fifo_bank and nacalar_fifo_read.
# Every run must pass, and every run with +break (one expectation made
# wrong on purpose) must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/input}/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
cd "$root"

# build DIR RTL_DIR: the bench over the RTL found in RTL_DIR
build() {
  verilator --binary --timing -j 4 --assert -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module input_tb -Mdir "$1" -o input_tb \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    rtl/nacalar_sync.sv rtl/nacalar_reset_sync.sv rtl/nacalar_bist_compare.sv \
    rtl/nacalar_fifo_ram.sv rtl/nacalar_fifo_bank.sv \
    "$2/nacalar_input.sv" "$2/nacalar_fifo_read.sv" \
    tests/unit/input/input_tb.sv > "$1.log" 2>&1 || { tail -30 "$1.log"; echo "build failed"; exit 1; }
}

build "$out/obj" rtl

passed=0
failed=0
for test in phase traffic full input_reset core_reset chip_reset; do
  for mode in normal break; do
    args="+test=$test"
    [ "$mode" = break ] && args="$args +break"
    log="$out/$test.$mode.log"
    "$out/obj/input_tb" $args > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      result=pass
    else
      result=fail
    fi
    if { [ $mode = normal ] && [ $result = pass ]; } || { [ $mode = break ] && [ $result = fail ]; }; then
      passed=$((passed + 1))
      echo "ok    $test $mode ($result as expected)"
    else
      failed=$((failed + 1))
      echo "WRONG $test $mode ($result), see $log"
    fi
  done
done
# Each RTL assertion named below must catch a broken copy of the RTL
# mutant NAME FILE FROM TO TEST ASSERTION
mutant() {
  local dir=$out/mutant_$1
  local line
  mkdir -p "$dir"
  cp rtl/nacalar_input.sv rtl/nacalar_fifo_read.sv "$dir"/
  python3 - "$dir/$2" "$3" "$4" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
assert text.count(old) == 1, "mutant text not found once"
open(path, "w").write(text.replace(old, new))
PY
  line=$(grep -n "assert (" "$dir/$2" | grep -F -- "$6" | cut -d: -f1)
  build "$dir/obj" "$dir"
  "$dir/obj/input_tb" "+test=$5" +verilator+error+limit+1000 > "$dir/run.log" 2>&1
  if [ -n "$line" ] && grep -q "$2:$line: Assertion failed" "$dir/run.log"; then
    passed=$((passed + 1))
    echo "ok    mutant $1 caught by the assertion on '$6'"
  else
    failed=$((failed + 1))
    echo "WRONG mutant $1 not caught by the assertion on '$6', see $dir/run.log"
  fi
}

mutant write_when_full nacalar_input.sv "(fill <= 9'd248)" "(fill <= 9'd255)" full \
  "!write_now || fill < 9'd256"
mutant write_pointer_not_held nacalar_input.sv "        write_pointer_q <= '0;
        block_open_q    <= 1'b0;" "        block_open_q    <= 1'b0;" core_reset \
  "running_history_q[0] || (write_pointer_q == '0"
mutant read_when_empty nacalar_fifo_read.sv "(write_pointer_q != read_pointer_q) &&" "" traffic \
  "!fifo_running || (write_pointer_q - read_pointer_q) <= 9'd256"
mutant read_pointer_not_held nacalar_fifo_read.sv "      if (!fifo_running) begin
        read_pointer_q <= '0;
      end else if (read_now) begin" "      if (read_now) begin" input_reset \
  "running_history_q[0] || (read_pointer_q == '0"
mutant read_spacing nacalar_fifo_read.sv "!fifo_read_enable_q && !read_taken_q" "!fifo_read_enable_q" traffic \
  "!fifo_read_enable || (!read_taken_q && !read_taken_history_q)"

grep -h "FIGURE" "$out"/traffic.normal.log
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
