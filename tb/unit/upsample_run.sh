#!/bin/sh
# Builds the MCU buffer and upsampler unit testbench and runs every case.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="${UPSAMPLE_RTL:-$root/rtl}"
build="${UPSAMPLE_BUILD:-$root/build/upsample}"
cases="$build/cases"
mkdir -p "$cases"

# format width height seed
while read -r format width height seed; do
  python3 "$root/tb/unit/upsample_ref.py" "$format" "$width" "$height" \
    "$cases/${format}_${width}x${height}" --seed "$seed" || exit 1
done <<EOF
420 16 16 1
420 32 32 2
420 37 21 3
420 14 40 4
420 80 9 5
420 128 32 6
420 49 47 7
422 35 13 8
422 16 8 9
422 64 16 10
444 20 12 11
444 64 16 12
grey 20 17 13
grey 64 16 14
420 1 1 15
422 1 1 16
420 17 17 17
420 4096 32 18
422 4094 9 19
grey 4096 8 20
EOF

verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDPARAM --top-module upsample_tb \
  -Mdir "$build/obj" -o upsample_tb \
  "$rtl/jdec_pkg.sv" \
  "$root/tb/models/fakeram7_128x64.v" "$root/tb/models/fakeram_256x64.v" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.v" "$rtl/jdec_clock_gate.sv" \
  "$rtl/jdec_sram_128x64.sv" "$rtl/jdec_sram_256x64.sv" \
  "$rtl/jdec_mcubuf.sv" "$rtl/jdec_upsample_chroma.sv" \
  "$rtl/jdec_upsample_filter.sv" "$rtl/jdec_upsample.sv" \
  "$root/tb/unit/upsample_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

failed=0
runs=0

run() {
  name=$1
  shift
  runs=$((runs + 1))
  if ! timeout 60 "$build/obj/upsample_tb" "$@" > "$build/$name.log" 2>&1 \
    || ! grep "^BENCH" "$build/$name.log" | tail -1 | grep -q "^BENCH PASS"; then
    failed=$((failed + 1))
    echo "MISS $name"
    grep -m 5 -E "ERROR|BENCH" "$build/$name.log"
  fi
  grep -h "^FIGURE" "$build/$name.log" | sed "s/^/$name: /"
}

for folder in "$cases"/*; do
  case_name=$(basename "$folder")
  run "${case_name}_full" +case="$folder"
  run "${case_name}_stall" +case="$folder" +ready=60 +valid=70 +seed=3
  run "${case_name}_slow" +case="$folder" +ready=20 +valid=100 +seed=5
  run "${case_name}_sparse" +case="$folder" +ready=90 +valid=15 +seed=11
done
run abort_420 +case="$cases/420_37x21" +ready=50 +abort=21 +seed=7
run abort_422 +case="$cases/422_35x13" +ready=100 +abort=5
run frames_420 +case="$cases/420_17x17" +ready=80 +frames=3 +seed=13
run frames_grey +case="$cases/grey_20x17" +frames=2
run reset_420 +case="$cases/420_49x47" +ready=70 +reset=40 +seed=9
run frame_reset_grey +case="$cases/grey_20x17" +frames=2 +frame_reset=4
run frame_reset_420 +case="$cases/420_17x17" +ready=80 +frames=2 +frame_reset=24 +seed=17
run empty_columns_420 +case="$cases/420_16x16" +empty=1
run empty_rows_grey +case="$cases/grey_20x17" +empty=2
run empty_both_422 +case="$cases/422_16x8" +empty=3

if [ "$failed" -eq 0 ]; then
  echo "BENCH PASS ($runs runs)"
else
  echo "BENCH FAIL ($failed of $runs runs)"
  exit 1
fi
