#!/bin/bash
# Equivalence of the entropy decoder with and without the mutant of
# tests/faults/mutant_wreg_nonzero.patch, from the reset, at the unit's outputs.
#
# Attempts, each in its own folder under build/mutant_proof:
#   pipeline  jdec_entropy behind a model of the cache's read pipeline: a load
#             returns the requested beat and tag four edges after its request,
#             or is lost, and nothing requested before a start or an abort
#             comes back after it (the default)
#   unit      jdec_entropy with every input free. This one cannot pass: free
#             load inputs can answer a request with another beat, so that a
#             refinement block is decoded over flags left by the register's
#             previous block, and the mutant then takes one correction bit less.
# The golden is the frozen RTL as gatesyn ref writes it, the candidate the
# patched copy mapped by Yosys to its own gate cells without optimisation.
# Exit 0 only when every attempt run is proved; each verdict is printed as
# eqcheck gave it.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
mkdir -p build
WORK=$(realpath build)/mutant_proof
THREADS=4
ATTEMPTS=${*:-pipeline}
BUDGET_S=1200
MACRO_LIB=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
UNIT_FILES="rtl/jdec_pkg.sv rtl/jdec_entropy.sv rtl/jdec_entropy_lookup.sv rtl/jdec_entropy_wreg.sv rtl/jdec_sram_256x32.sv"

rm -rf "$WORK/golden" "$WORK/mutant"
mkdir -p "$WORK/golden" "$WORK/mutant"

# copies of the RTL, one patched
cp -a rtl "$WORK/golden/"
cp -a rtl "$WORK/mutant/"
if ! patch -d "$WORK/mutant" -p1 -s < tests/faults/mutant_wreg_nonzero.patch; then
  echo "MUTANT PROOF FAIL: the patch does not apply"
  exit 1
fi

# cache read pipeline
for side in golden mutant; do
  cat > "$WORK/$side/rtl/jdec_entropy_env.sv" <<'EOF'
module jdec_entropy_env
  import jdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_start,
  input  op_kind_t     op_kind,
  input  logic         op_abort,
  input  scan_cfg_t    scan_cfg,
  input  huff_codes_t  huff_codes,
  input  dc_values_t   dc_values,
  input  logic         acv_request,
  input  logic         acv_write,
  input  logic [7:0]   acv_index,
  input  logic [31:0]  acv_write_data,
  output logic [31:0]  acv_read_data,
  input  logic [31:0]  win_data,
  input  logic [5:0]   win_count,
  input  logic         win_end,
  input  data_end_t    win_end_kind,
  input  logic [2:0]   win_rst_index,
  output logic [5:0]   win_consume,
  output logic         restart_take,
  output logic         scan_stop,
  input  logic         eb_valid,
  output logic         eb_ready,
  input  logic [6:0]   eb_slot,
  input  logic [1:0]   eb_comp,
  input  logic         eb_mcu_last,
  input  logic         eb_scan_last,
  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [6:0]   ld_slot,
  output logic [2:0]   ld_beat,
  output logic         ld_tag,
  input  logic         ld_keep,
  input  logic [127:0] ld_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [6:0]   st_slot,
  output logic [2:0]   st_beat,
  output logic [127:0] st_data,
  output logic         sb_valid,
  input  logic         sb_ready,
  output logic [6:0]   sb_slot,
  output logic [2:0]   sb_first,
  output logic [2:0]   sb_last,
  output logic         sb_empty,
  output logic         ent_finished,
  output logic         ent_done,
  output error_cause_t ent_error,
  output logic [23:0]  ent_blocks
);

  // request, address, data and staging stages
  logic [3:0]      pipe_valid_q;
  logic [3:0][2:0] pipe_beat_q;
  logic [3:0]      pipe_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n || op_start || op_abort) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[2] && ld_keep, pipe_valid_q[1:0], ld_valid && ld_ready};
    end
    pipe_beat_q <= {pipe_beat_q[2:0], ld_beat};
    pipe_tag_q <= {pipe_tag_q[2:0], ld_tag};
  end

  jdec_entropy u_entropy (
    .ld_data_valid (pipe_valid_q[3]),
    .ld_data_beat  (pipe_beat_q[3]),
    .ld_data_tag   (pipe_tag_q[3]),
    .*
  );

endmodule
EOF
done

# one attempt: NAME TOP FILES..
attempt() {
  local name=$1 top=$2
  shift 2
  local dir="$WORK/$name"
  local sources=("$@")
  rm -rf "$dir"
  mkdir -p "$dir/in"

  (cd "$WORK/golden" && gatesyn ref --top "$top" --lib "$MACRO_LIB" --threads "$THREADS" \
     -o "$dir/in/golden.v" --findings "$dir/in/findings.txt" "${sources[@]}") > "$dir/golden.log" 2>&1 \
    || { echo "$name: reference not written, see $dir/golden.log"; return 1; }
  cp "$dir/in/golden.v.boxes" "$dir/in/mutant.v.boxes"

  # setundef only fills the out-of-range arms of the part selects
  (cd "$WORK/mutant" && yosys -q -l "$dir/mutant.log" -p "read_liberty -lib $MACRO_LIB; \
     read_slang --top $top ${sources[*]}; hierarchy -top $top; proc; flatten; opt_clean; \
     techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $dir/in/mutant.v") > /dev/null 2>&1 \
    || { echo "$name: candidate not written, see $dir/mutant.log"; return 1; }

  cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/mutant.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files:
  - '$MACRO_LIB'
mode: reset
coarse_cells: true
fine_cells: both
clock: [clk]
reset: {rst_n: 0}
reset_cycles: 2
unset_registers: coupled
budget_wall_s: $BUDGET_S
threads: $THREADS
report_json: report.json
log_file: equiv.log
trace_vcd: difference.vcd
EOF

  # the checker's threads key bounds its search, not its worker processes: pin it
  local cpus
  cpus=$(python3 -c "import os; print(','.join(str(c) for c in sorted(os.sched_getaffinity(0))[:$THREADS]))")
  local status=0
  (cd "$dir" && taskset -c "$cpus" timeout $((BUDGET_S + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
  echo "$name: eqcheck exit $status"
  grep -h "Verdict" "$dir/eqcheck.out" "$dir/equiv.log" 2>/dev/null | tail -1
  return $status
}

result=0
for name in $ATTEMPTS; do
  case $name in
    unit) attempt unit jdec_entropy $UNIT_FILES || result=1 ;;
    pipeline) attempt pipeline jdec_entropy_env $UNIT_FILES rtl/jdec_entropy_env.sv || result=1 ;;
    *) echo "unknown attempt $name"; result=1 ;;
  esac
done

if [ $result -eq 0 ]; then
  echo "MUTANT PROOF PASS"
else
  echo "MUTANT PROOF FAIL"
fi
exit $result
