#!/bin/sh
# Builds the front end and entropy decoder unit testbench and runs every case.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="${ENTROPY_RTL:-$root/rtl}"
build="${ENTROPY_BUILD:-$root/build/entropy}"
cases="$build/cases"
mkdir -p "$cases"

# the rates come from the first seed's cases
seeds="7 11 12"
for seed in $seeds; do
  python3 "$root/tb/unit/entropy_cases.py" "$cases/$seed" "$seed" > "$build/cases_$seed.log" || {
    cat "$build/cases_$seed.log"
    echo "BENCH FAIL: cases"
    exit 1
  }
done

verilator --lint-only -Wall "$root/tb/unit/entropy_lint.vlt" --top-module jdec_entropy \
  "$rtl/jdec_pkg.sv" "$root/tb/models/fakeram7_256x32.v" "$rtl/jdec_sram_256x32.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.v" "$rtl/jdec_clock_gate.sv" "$rtl/jdec_entropy_lookup.sv" "$rtl/jdec_entropy_wreg.sv" "$rtl/jdec_entropy.sv" \
  > "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  echo "BENCH FAIL: lint"
  exit 1
}
verilator --lint-only -Wall "$root/tb/unit/entropy_lint.vlt" --top-module jdec_bsfe \
  "$rtl/jdec_pkg.sv" "$rtl/jdec_bsfe.sv" >> "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  echo "BENCH FAIL: lint"
  exit 1
}

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module entropy_tb \
  -Mdir "$build/obj" -o entropy_tb \
  "$rtl/jdec_pkg.sv" "$root/tb/models/fakeram7_256x32.v" "$rtl/jdec_sram_256x32.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.v" "$rtl/jdec_clock_gate.sv" "$rtl/jdec_bsfe.sv" \
  "$rtl/jdec_entropy_lookup.sv" "$rtl/jdec_entropy_wreg.sv" \
  "$rtl/jdec_entropy.sv" "$root/tb/unit/entropy_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

failed=0
for seed in $seeds; do
  log="$build/run_$seed.log"
  if timeout 300 "$build/obj/entropy_tb" +cases="$cases/$seed" > "$log" 2>&1 \
    && grep -q "^BENCH PASS" "$log"; then
    if [ "$seed" = 7 ]; then
      grep -E "^RATE" "$log"
    fi
  else
    failed=$((failed + 1))
    echo "MISS seed $seed"
    grep -m 20 -E "ERROR|BENCH" "$log"
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "BENCH PASS (seeds $seeds)"
else
  echo "BENCH FAIL ($failed seeds)"
  exit 1
fi
