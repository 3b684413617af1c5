# Tools for each step. The flow's make file calls these variables and the
# equiv target only.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
OPENROAD := openroad

THREADS := 4

# synthesis: OUT_DIR TOP SDC MACRO_LIB_LIST RTL_FILES..
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# one layout stage: a Tcl file of OpenROAD commands
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# hand-off views: each session on two threads
HANDOFF_PNR = $(PNR_TOOL) -threads 2 -no_splash -exit

# the project's own checks on a DEF, and pictures without a display
CHECK = $(OPENROAD) -no_splash -exit
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# Equivalence of the last netlist of the CI flow (global placement, scan
# stitched) with the RTL. The checker refuses paths through links and inputs
# in its own folder, so it runs in the real build folder with its inputs one
# level down. Scan is held off and the scan outputs, which only the netlist
# drives, are taken off both sides. Both sides start from the three resets;
# registers without a reset may power up as the netlist needs, and an x of
# the RTL (reads past the end of a few short arrays) may take any value.
EQUIV_DIR = $(realpath build)/equiv
EQUIV_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(filter-out %SEQ_SLVT_SS_nldm_220123.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)))

.PHONY: equiv
equiv: build/flow/4_global_place.v build/synth/jdec.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top jdec --remove-port scan_out --threads $(THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS) $(shell cat build/flow/macros.lib.list)) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	perl -0pe 's/^(module jdec\s*\([^;]*?),\s*scan_out\b/$$1/m; s/^(\s*)output \[11:0\] scan_out;/$$1wire [11:0] scan_out;/m' \
	  build/flow/4_global_place.v > $(EQUIV_DIR)/in/net.v
	cp -r build/synth/stages $(EQUIV_DIR)/in/stages
	cd $(EQUIV_DIR) && printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'jdec'" \
	  "verilog_design2_top: 'jdec'" \
	  "liberty_files:" > job.yaml
	cd $(EQUIV_DIR) && printf "  - '%s'\n" $(EQUIV_LIBS) $(shell cat build/flow/macros.lib.list) >> job.yaml
	cd $(EQUIV_DIR) && printf '%s\n' \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "unset_registers: chosen_after_reset" \
	  "coarse_cells: true" \
	  "clock: [clk, reg_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0, m_axi_aresetn: 0, reg_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1200" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" >> job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml


# Attempt to prove that sign-off's surviving mutant changes no output of the
# entropy decoder. Outside CI: each attempt takes up to 20 minutes.
.PHONY: mutant-proof
mutant-proof:
	bash tools/mutant_wreg_proof.sh
