#!/usr/bin/env bash
# Sorter unit bench at several slot counts: each run must pass, and the run with +wrong must fail
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sorter
build=${BUILD_DIR:-$root/build/sorter/unit}
threads=${THREADS:-4}
blocks=${BLOCKS:-20000}
mkdir -p "$build"

passed=0
failed=0

bench_passed() {
  grep -q '^PASS$' "$1" && ! grep -qE '^MISMATCH|%Error|%Fatal|Assertion failed' "$1"
}

build_bench() {
  local candidates=$1
  verilator --binary --timing --assert -j "$threads" -Wno-fatal \
    --top-module sorter_tb -GCANDIDATES="$candidates" \
    -Mdir "$build/c$candidates" -o sorter_tb \
    "$root/rtl/nacalar_sorter.sv" "$here/sorter_tb.sv" \
    > "$build/c$candidates.build.log" 2>&1
}

for candidates in 32 24 25 31; do
  if ! build_bench "$candidates"; then
    echo "FAIL build at CANDIDATES $candidates (see $build/c$candidates.build.log)"
    failed=$((failed + 1))
    continue
  fi
  log=$build/c$candidates.log
  if "$build/c$candidates/sorter_tb" +verilator+seed+$candidates +blocks=$blocks > "$log" 2>&1 && bench_passed "$log"; then
    echo "pass CANDIDATES $candidates: $(grep -m1 '^CANDIDATES' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL CANDIDATES $candidates (see $log)"
    failed=$((failed + 1))
  fi
done

# The reference with ties sent to the higher slot must be caught.
log=$build/wrong.log
if [ ! -x "$build/c32/sorter_tb" ] || { "$build/c32/sorter_tb" +blocks=2000 +wrong > "$log" 2>&1; bench_passed "$log"; }; then
  echo "FAIL +wrong was not caught (see $log)"
  failed=$((failed + 1))
else
  echo "pass +wrong caught: $(grep -c '^MISMATCH' "$log") mismatches"
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
