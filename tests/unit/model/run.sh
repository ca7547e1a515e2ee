#!/bin/sh
# Builds the model's directed cases with Verilator, runs them, and shows that a wrong expectation fails
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tb/model_unit}
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build" --top-module model_test \
  "$root/model/nacalar_model_pkg.sv" "$root/tests/unit/model/model_test.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

"$build/Vmodel_test" | tee "$build/run.log"
grep -q "^MODEL PASS" "$build/run.log" || exit 1

# a deliberately wrong expectation must be caught
"$build/Vmodel_test" +break > "$build/break.log"
if grep -q "^MODEL PASS" "$build/break.log"; then
  echo "a wrong expectation was not caught"
  exit 1
fi
grep "^MISS" "$build/break.log" | head -1
echo "wrong expectation caught"
