#!/bin/sh
# Builds the front end and entropy decoder unit testbench and runs every case.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/entropy"
cases="$build/cases"
mkdir -p "$cases"

python3 "$root/tb/unit/entropy_cases.py" "$cases" > "$build/cases.log" || {
  cat "$build/cases.log"
  echo "BENCH FAIL: cases"
  exit 1
}

verilator --lint-only -Wall "$root/tb/unit/entropy_lint.vlt" --top-module jdec_entropy \
  "$root/rtl/jdec_pkg.sv" "$root/tb/models/fakeram7_256x32.v" "$root/rtl/jdec_sram_256x32.sv" \
  "$root/rtl/jdec_entropy_lookup.sv" "$root/rtl/jdec_entropy_wreg.sv" "$root/rtl/jdec_entropy.sv" \
  > "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  echo "BENCH FAIL: lint"
  exit 1
}
verilator --lint-only -Wall "$root/tb/unit/entropy_lint.vlt" --top-module jdec_bsfe \
  "$root/rtl/jdec_pkg.sv" "$root/rtl/jdec_bsfe.sv" >> "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  echo "BENCH FAIL: lint"
  exit 1
}

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module entropy_tb \
  -Mdir "$build/obj" -o entropy_tb \
  "$root/rtl/jdec_pkg.sv" "$root/tb/models/fakeram7_256x32.v" "$root/rtl/jdec_sram_256x32.sv" \
  "$root/rtl/jdec_bsfe.sv" "$root/rtl/jdec_entropy_lookup.sv" "$root/rtl/jdec_entropy_wreg.sv" \
  "$root/rtl/jdec_entropy.sv" "$root/tb/unit/entropy_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

if timeout 300 "$build/obj/entropy_tb" +cases="$cases" > "$build/run.log" 2>&1 \
  && grep -q "^BENCH PASS" "$build/run.log"; then
  grep -E "^RATE" "$build/run.log"
  grep "^BENCH" "$build/run.log"
else
  grep -m 20 -E "ERROR|BENCH|RATE" "$build/run.log"
  echo "BENCH FAIL: run"
  exit 1
fi
