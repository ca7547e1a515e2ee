#!/usr/bin/env bash
# Unit benches of the core pipeline: each must pass, and fail with +wrong
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/core
build=${BUILD_DIR:-$root/build/core/unit}
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

passed=0
failed=0

bench_passed() {
  grep -q '^PASS$' "$1" && ! grep -qE '^MISMATCH|%Error|%Fatal|Assertion failed' "$1"
}

build_bench() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/$name" -o "$name" "$@" \
    > "$build/$name.build.log" 2>&1
}

run_bench() {
  local name=$1
  local top=$2
  shift 2
  if ! build_bench "$name" "$top" "$@"; then
    echo "FAIL $name (build, see $build/$name.build.log)"
    failed=$((failed + 1))
    return
  fi
  if "$build/$name/$name" > "$build/$name.log" 2>&1 && bench_passed "$build/$name.log"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $build/$name.log)"
    failed=$((failed + 1))
  fi
  # A bench that still passes with a wrong expectation checks nothing
  if "$build/$name/$name" +wrong > "$build/$name.wrong.log" 2>&1 \
     && bench_passed "$build/$name.wrong.log"; then
    echo "FAIL $name +wrong passed"
    failed=$((failed + 1))
  else
    echo "pass $name +wrong fails as it should"
    passed=$((passed + 1))
  fi
}

# A further run of a bench already built; with a third argument it must fail
# on a message that matches it
rerun_bench() {
  local name=$1
  local plusarg=$2
  local failure=${3:-}
  local log=$build/$name.${plusarg#+}.log
  "$build/$name/$name" "$plusarg" > "$log" 2>&1
  if [ -z "$failure" ] && bench_passed "$log"; then
    echo "pass $name $plusarg"
    passed=$((passed + 1))
  elif [ -n "$failure" ] && ! bench_passed "$log" && grep -q "$failure" "$log"; then
    echo "pass $name $plusarg fails as it should"
    passed=$((passed + 1))
  else
    echo "FAIL $name $plusarg (see $log)"
    failed=$((failed + 1))
  fi
}

pkg=$here/core_ref_pkg.sv

run_bench boundary boundary_tb $pkg "$root/rtl/nacalar_boundary.sv" "$here/boundary_tb.sv"
run_bench correlator correlator_tb $pkg "$root/rtl/nacalar_correlator.sv" "$here/correlator_tb.sv"
run_bench collector_32 collector_tb $pkg "$root/rtl/nacalar_collector.sv" "$here/collector_tb.sv"
run_bench collector_24 collector_tb -GCANDIDATES=24 $pkg "$root/rtl/nacalar_collector.sv" "$here/collector_tb.sv"

# The output buffer runs on the kit's functional SRAM model
output_files=("$pkg" "$root/rtl/nacalar_output_writer.sv" "$root/rtl/nacalar_output_link.sv"
  "$root/rtl/nacalar_buffer_ram.sv" "$root/rtl/nacalar_bist_compare.sv"
  +define+FUNCTIONAL "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$here/output_tb.sv")
run_bench output output_tb "${output_files[@]}"
rerun_bench output +divider

# The pipeline from the FIFO read registers to the link, with the stand-in
# sorter and, once it is in rtl/, the real one. +late must trip the writer's
# latency assertion.
chain_files=("$pkg" "$root/rtl/nacalar_boundary.sv" "$root/rtl/nacalar_correlator.sv"
  "$root/rtl/nacalar_collector.sv" "$root/rtl/nacalar_output_writer.sv"
  "$root/rtl/nacalar_output_link.sv" "$root/rtl/nacalar_buffer_ram.sv"
  "$root/rtl/nacalar_bist_compare.sv" +define+FUNCTIONAL
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$here/chain_tb.sv")
run_bench chain_32 chain_tb "${chain_files[@]}" "$here/sorter_standin.sv"
run_bench chain_24 chain_tb -GCANDIDATES=24 "${chain_files[@]}" "$here/sorter_standin.sv"
rerun_bench chain_32 +late a_header_latency
if [ -f "$root/rtl/nacalar_sorter.sv" ]; then
  run_bench chain_sorter_32 chain_tb "${chain_files[@]}" "$root/rtl/nacalar_sorter.sv"
  run_bench chain_sorter_24 chain_tb -GCANDIDATES=24 "${chain_files[@]}" "$root/rtl/nacalar_sorter.sv"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
