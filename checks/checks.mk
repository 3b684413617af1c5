# The project's own checks of what sign-off does not measure. Included by the
# top Makefile from the project's root. Each check has a *-fault target that
# feeds it a bad input and must fail.

include tools/sim.mk

CHECKS_DIR := build/checks
PLATFORM_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_RTL := rtl/jdec_pkg.sv $(filter-out rtl/jdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard tb/models/fakeram*.v))

.PHONY: checks check-reset check-reset-netlist check-reset-fault check-vt check-vt-fault check-scan check-scan-fault \
  check-clock-tree check-clock-tree-fault \
  check-cache-latency check-cache-latency-fault

checks: check-reset check-reset-netlist check-vt check-cache-latency check-scan

# Reset check: no control output unknown after the three resets, and no
# stream handshake during reset, in four states and then from random
# two-state starts. After 36 idle cycles the bench runs a case's program: a
# clear, every scan with its packet and an output pass, each to its
# interrupt, on its own AXI4 memory holding the case's store. The unit clock
# gates open only in these operations, so the flops behind them show only
# there. Each of RESET_CASES runs in four states (the greyscale case, and a
# 4:2:0 one for the chroma paths), and the random starts run the first.
#
# Control outputs, known on every clk cycle from the release: m_axi_awid,
# awlen, awsize, awburst, awvalid, wlast, wvalid, bready, arid, arlen, arsize,
# arburst, arvalid, rready, bs_tready, reg_ack, reg_irq, pix_tvalid, pix_tlast
# and pix_tuser. Payloads, known while their valid or reg_ack is high:
# m_axi_awaddr, m_axi_araddr, m_axi_wstrb, the strobed bytes of m_axi_wdata,
# reg_rdata and pix_tdata. scan_out is not looked at.
#
# A clock gate closed during reset shows only in the random starts, because
# the four-state simulator takes an unknown gated clock as an edge.
# RESET_FILES is the design's file list (RTL by default).
RESET_FILES ?= $(CHECK_RTL) $(MACRO_MODELS) tb/models/ICGx2_ASAP7_75t_L.v tb/models/INVx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v
RESET_BENCH := tb/jdec_tb_register_driver.sv tb/jdec_tb_stream_driver.sv tb/jdec_tb_pixel_monitor.sv tb/jdec_reset_tb.sv
RESET_OPTIONS ?=
RESET_SEEDS ?= $(shell seq 1 16)
RESET_DIR ?= $(CHECKS_DIR)/reset
RESET_CASES ?= tests/cases/grey tests/cases/resident
RESET_RANDOM_ARGS ?=

check-reset:
	mkdir -p $(RESET_DIR)
	rm -f $(RESET_DIR)/sim_*.log $(RESET_DIR)/random_*.log
	printf '%s\n' $(RESET_FILES) $(RESET_BENCH) > $(RESET_DIR)/files.f
	status=0; \
	for folder in $(RESET_CASES); do \
	  log=$(RESET_DIR)/sim_$$(basename $$folder).log; \
	  $(SIM_FOUR_STATE) $(RESET_OPTIONS) -f $(RESET_DIR)/files.f --top jdec_reset_tb +case=$$folder \
	    > $$log 2>&1 || status=1; \
	  grep -q '^reset check: PASS' $$log || status=1; \
	  echo "reset check: $$folder"; \
	  grep -h -m 10 -e '^ERROR' -e 'error:' -e '^BENCH FAIL' $$log; \
	  grep -h '^reset check' $$log; \
	done; \
	for seed in $(RESET_SEEDS); do \
	  $(call sim_random_start,$$seed,jdec) $(RESET_OPTIONS) -f $(RESET_DIR)/files.f --top jdec_reset_tb \
	    +case=$(firstword $(RESET_CASES)) $(RESET_RANDOM_ARGS) > $(RESET_DIR)/random_$$seed.log 2>&1 || status=1; \
	  grep -q '^reset check: PASS' $(RESET_DIR)/random_$$seed.log \
	    || { status=1; grep -h -m 10 -e '^ERROR' -e '^BENCH FAIL' $(RESET_DIR)/random_$$seed.log; }; \
	done; \
	echo "reset check: $(words $(RESET_SEEDS)) random starts, $$(grep -l '^reset check: PASS' $(RESET_DIR)/random_*.log | wc -l) passed"; \
	exit $$status

# The kit ships its cell models in RVT only, so the netlist's LVT and SLVT
# cells get renamed copies. Their primitives are guarded, so they load once.
RESET_CELLS ?= $(CHECKS_DIR)/cells

$(RESET_CELLS)/cells_L.v $(RESET_CELLS)/cells_SL.v:
	mkdir -p $(RESET_CELLS)
	cat $(PLATFORM_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(RESET_CELLS)/cells_L.v
	cat $(PLATFORM_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $(RESET_CELLS)/cells_SL.v

# The same on a netlist. A random start takes about a millisecond a cycle
# there, so there are fewer of them, and each runs the first scan alone.
RESET_NETLIST ?= build/synth/jdec.v
RESET_NETLIST_DIR ?= $(CHECKS_DIR)/reset_netlist

check-reset-netlist: $(RESET_CELLS)/cells_L.v
	test -f $(RESET_NETLIST)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-reset RESET_DIR=$(RESET_NETLIST_DIR) \
	  RESET_OPTIONS=$(SIM_FOUR_STATE_NETLIST) RESET_SEEDS="1 2 3 4 5 6 7 8" RESET_RANDOM_ARGS=+scans=1 \
	  RESET_FILES="$(RESET_NETLIST) $(RESET_CELLS)/cells_L.v $(RESET_CELLS)/cells_SL.v $(MACRO_MODELS)"

# Copies of the RTL: one whose pixel port register has lost its reset, one
# whose clock gates stay closed during reset, and one whose pixel port loads
# pix_tlast and pix_tuser from the unreset capture flops in every cycle
# without a beat, as release 3.0 did. The check must fail on each, on the
# port that they break. RESET_FAULT_DIR holds the copies and their runs.
RESET_FAULT_DIR ?= $(CHECKS_DIR)/reset_fault
RESET_FAULT_MODELS := $(MACRO_MODELS) tb/models/ICGx2_ASAP7_75t_L.v tb/models/INVx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v

check-reset-fault:
	rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)/lost $(RESET_FAULT_DIR)/gated $(RESET_FAULT_DIR)/last
	cp $(CHECK_RTL) $(RESET_FAULT_DIR)/lost/
	cp $(CHECK_RTL) $(RESET_FAULT_DIR)/gated/
	cp $(CHECK_RTL) $(RESET_FAULT_DIR)/last/
	sed -i '/if (!rst_n) begin/,/end else/{/pix_tvalid <= 1.b0;/d}' $(RESET_FAULT_DIR)/lost/jdec_upsample.sv
	sed -i 's/_clock_enable = \(busy_[a-z]*\) | ~rst_n;/_clock_enable = \1;/' $(RESET_FAULT_DIR)/gated/jdec.sv
	sed -i 's/if (deliver && !op_abort) begin/if (rst_n) begin/' $(RESET_FAULT_DIR)/last/jdec_upsample.sv
	! cmp -s $(filter %/jdec_upsample.sv,$(CHECK_RTL)) $(RESET_FAULT_DIR)/lost/jdec_upsample.sv
	! cmp -s $(filter %/jdec.sv,$(CHECK_RTL)) $(RESET_FAULT_DIR)/gated/jdec.sv
	! cmp -s $(filter %/jdec_upsample.sv,$(CHECK_RTL)) $(RESET_FAULT_DIR)/last/jdec_upsample.sv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-reset RESET_DIR=$(RESET_FAULT_DIR)/lost RESET_SEEDS=1 \
	  RESET_FILES="$(addprefix $(RESET_FAULT_DIR)/lost/,$(notdir $(CHECK_RTL))) $(RESET_FAULT_MODELS)"
	grep 'in reset at .*pix_tvalid x' $(RESET_FAULT_DIR)/lost/sim_*.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-reset RESET_DIR=$(RESET_FAULT_DIR)/gated \
	  RESET_FILES="$(addprefix $(RESET_FAULT_DIR)/gated/,$(notdir $(CHECK_RTL))) $(RESET_FAULT_MODELS)"
	grep 'in reset at .*bs_tready 1' $(RESET_FAULT_DIR)/gated/random_*.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-reset RESET_DIR=$(RESET_FAULT_DIR)/last RESET_SEEDS=1 \
	  RESET_FILES="$(addprefix $(RESET_FAULT_DIR)/last/,$(notdir $(CHECK_RTL))) $(RESET_FAULT_MODELS)"
	grep 'output pass at .*pix_tlast is x' $(RESET_FAULT_DIR)/last/sim_*.log

# Vt mix: SLVT at most 32% of the standard cells of VT_INPUT (.v or .def).
VT_INPUT ?= build/synth/jdec.v

check-vt:
	python3 scripts/check_vt_mix.py $(VT_INPUT)

# A copy of the netlist with every LVT cell made SLVT: the check must fail.
check-vt-fault:
	mkdir -p $(CHECKS_DIR)/vt_fault
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $(VT_INPUT) > $(CHECKS_DIR)/vt_fault/all_slvt.v
	! python3 scripts/check_vt_mix.py $(CHECKS_DIR)/vt_fault/all_slvt.v

# Cache read latency: the cache testbench's figure is exactly 4 cycles.
# CACHE_RTL_DIR names the RTL's folder (the ECO's patched copy, say).
CACHE_RTL_DIR ?= rtl
CACHE_TB_FILES := $(CACHE_RTL_DIR)/jdec_pkg.sv $(sort $(wildcard $(CACHE_RTL_DIR)/jdec_ccache*.sv)) \
  $(CACHE_RTL_DIR)/jdec_axi_mgr.sv $(CACHE_RTL_DIR)/jdec_sram_256x64.sv $(CACHE_RTL_DIR)/jdec_clock_gate.sv \
  tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v tb/unit/ccache_tb.sv
CACHE_DIR := $(CHECKS_DIR)/ccache

$(eval $(call stamp_rule,cache_bench,$(CACHE_TB_FILES)))
$(CACHE_DIR)/run.log: $(call stamp,cache_bench)
	mkdir -p $(CACHE_DIR)
	$(VERILATE) -Mdir $(CACHE_DIR)/obj -o ccache_tb --top-module ccache_tb $(CACHE_TB_FILES) \
	  > $(CACHE_DIR)/build.log 2>&1 || (tail -30 $(CACHE_DIR)/build.log; exit 1)
	$(CACHE_DIR)/obj/ccache_tb > $(CACHE_DIR)/run.log.part 2>&1 || (tail -30 $(CACHE_DIR)/run.log.part; exit 1)
	mv $(CACHE_DIR)/run.log.part $@

check-cache-latency: $(CACHE_DIR)/run.log
	python3 scripts/check_figure.py $< cache_read_latency 4

# Copies of the log with the figure at 5, missing and unreadable: each must
# fail.
check-cache-latency-fault: $(CACHE_DIR)/run.log
	sed 's/^FIGURE cache_read_latency .*/FIGURE cache_read_latency 5/' $< > $(CACHE_DIR)/fault_value.log
	sed '/^FIGURE cache_read_latency /d' $< > $(CACHE_DIR)/fault_missing.log
	sed 's/^FIGURE cache_read_latency .*/FIGURE cache_read_latency four/' $< > $(CACHE_DIR)/fault_unreadable.log
	! python3 scripts/check_figure.py $(CACHE_DIR)/fault_value.log cache_read_latency 4
	! python3 scripts/check_figure.py $(CACHE_DIR)/fault_missing.log cache_read_latency 4
	! python3 scripts/check_figure.py $(CACHE_DIR)/fault_unreadable.log cache_read_latency 4

# Scan chains: traced in a flat netlist, then a pattern shifted through all
# twelve at once. With SCAN_DEF set, the router writes the netlist from that
# layout.
SCAN_DEF ?=
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(if $(SCAN_DEF),$(SCAN_DIR)/layout.v,build/flow/4_global_place.v)
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_*LVT_SS_nldm_*.lib.gz)) \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Liberty leaves out the clock gate, whose model is the project's own.
$(CHECKS_DIR)/cells/liberty_cells.v:
	mkdir -p $(CHECKS_DIR)/cells
	$(call liberty_models,$(SCAN_LIBS),$@)

$(SCAN_DIR)/layout.v: $(SCAN_DEF)
	mkdir -p $(SCAN_DIR)
	NETLIST_DEF=$< NETLIST_OUT=$@ $(ROUTER_SCRIPT) scripts/write_netlist.tcl > $(SCAN_DIR)/layout.log 2>&1 \
	  || (tail -20 $(SCAN_DIR)/layout.log; exit 1)

check-scan: $(SCAN_NETLIST) $(CHECKS_DIR)/cells/liberty_cells.v
	mkdir -p $(SCAN_DIR)
	status=0; \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt || status=1; \
	$(VERILATE) $(VERILATE_NETLIST) -Mdir $(SCAN_DIR)/obj -o jdec_scan_tb --top-module jdec_scan_tb \
	  $(SCAN_NETLIST) $(CHECKS_DIR)/cells/liberty_cells.v tb/models/ICGx2_ASAP7_75t_L.v checks/models/ICGx8DC_ASAP7_75t_L.v \
	  $(MACRO_MODELS) \
	  tb/jdec_scan_tb.sv > $(SCAN_DIR)/build.log 2>&1 || { tail -20 $(SCAN_DIR)/build.log; exit 1; }; \
	$(SCAN_DIR)/obj/jdec_scan_tb $(VERILATE_RUN_NETLIST) +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/sim.log 2>&1 || status=1; \
	grep '^scan shift\|Fatal' $(SCAN_DIR)/sim.log; \
	exit $$status

# Copies of the netlist: one with a flop left without its scan twin, which
# the trace must find on no chain, and one with a flop's scan enable tied
# low, which the shift must find.
check-scan-fault: $(SCAN_NETLIST)
	mkdir -p $(CHECKS_DIR)/scan_fault
	sed '0,/^\( *\)SDFH\(x[0-9]*_ASAP7_75t_L \)/s//\1DFFHQN\2/' $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_fault/unswapped.v
	! python3 scripts/scan_chains.py $(CHECKS_DIR)/scan_fault/unswapped.v $(CHECKS_DIR)/scan_fault/unswapped.txt \
	  > $(CHECKS_DIR)/scan_fault/unswapped.log
	grep 'on no chain' $(CHECKS_DIR)/scan_fault/unswapped.log
	perl -0pe 's/(SDFHx\d+_ASAP7_75t_L [^;]*?\.SE\()[^)]*\)/$${1}1\x27b0)/' $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_fault/enable_low.v
	! cmp -s $(SCAN_NETLIST) $(CHECKS_DIR)/scan_fault/enable_low.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_NETLIST=$(CHECKS_DIR)/scan_fault/enable_low.v \
	  SCAN_DIR=$(CHECKS_DIR)/scan_fault/enable_low
	grep 'scan shift: FAIL' $(CHECKS_DIR)/scan_fault/enable_low/sim.log

# Clock tree: skew and insertion delay of clk and reg_clk over every register
# and macro clock pin of the routed layout, at the slow corner.
CLOCK_DEF ?= build/flow/6_final.def
CLOCK_SPEF ?= build/flow/6_final.spef
CLOCK_SDC ?= constraints/jdec_func.sdc
CLOCK_DIR ?= $(CHECKS_DIR)/clock

check-clock-tree:
	mkdir -p $(CLOCK_DIR)
	CORE_PERIOD_PS=1000 CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
	  $(ROUTER_SCRIPT) scripts/clock_report.tcl > $(CLOCK_DIR)/clock.log 2>&1 || status=1; \
	grep -e '^FIGURE' -e '^clock_report' -e 'rror' $(CLOCK_DIR)/clock.log; \
	exit $${status:-0}

# Constraints without reg_clk: the report must fail on it.
check-clock-tree-fault:
	mkdir -p $(CHECKS_DIR)/clock_fault
	echo 'create_clock -name clk -period 1111 [get_ports clk]' > $(CHECKS_DIR)/clock_fault/clk_only.sdc
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-clock-tree CLOCK_SDC=$(CHECKS_DIR)/clock_fault/clk_only.sdc \
	  CLOCK_DIR=$(CHECKS_DIR)/clock_fault
	grep 'no clock reg_clk' $(CHECKS_DIR)/clock_fault/clock.log

# IR feed points: the sign-off configuration's block against the bump map.
.PHONY: check-bump-sources check-bump-sources-fault
check-bump-sources:
	python3 scripts/bump_sources.py signoff/parts/jdec_block.toml

# A copy with one feed point moved by 0.1 um: the check must fail.
check-bump-sources-fault:
	mkdir -p $(CHECKS_DIR)
	sed 's/\["M9", 75.036, 26.5\]/["M9", 75.036, 26.6]/' signoff/parts/jdec_block.toml > $(CHECKS_DIR)/fault_sources.toml
	! cmp -s signoff/parts/jdec_block.toml $(CHECKS_DIR)/fault_sources.toml
	! python3 scripts/bump_sources.py $(CHECKS_DIR)/fault_sources.toml

# Memory map: the macro table of the document against the macros of a
# placed DEF. Macros are fixed from the floorplan on, so the global
# placement that CI builds gives the same table as the routed DEF.
MAP_DEF ?= build/flow/4_global_place.def

.PHONY: check-memory-map check-memory-map-fault

check-memory-map: $(MAP_DEF)
	mkdir -p $(CHECKS_DIR)/memory_map
	cp doc/memory_map.rst $(CHECKS_DIR)/memory_map/memory_map.rst
	python3 scripts/memory_map.py $(MAP_DEF) --update $(CHECKS_DIR)/memory_map/memory_map.rst
	diff doc/memory_map.rst $(CHECKS_DIR)/memory_map/memory_map.rst

# a DEF without the upper quantization table's macro
check-memory-map-fault: $(MAP_DEF)
	mkdir -p $(CHECKS_DIR)/memory_map
	grep -v 'u_dequant\.u_quant_high\.u_macro ' $(MAP_DEF) > $(CHECKS_DIR)/memory_map/fault.def
	! cmp -s $(MAP_DEF) $(CHECKS_DIR)/memory_map/fault.def
	cp doc/memory_map.rst $(CHECKS_DIR)/memory_map/fault.rst
	! python3 scripts/memory_map.py $(CHECKS_DIR)/memory_map/fault.def --update $(CHECKS_DIR)/memory_map/fault.rst \
	  > $(CHECKS_DIR)/memory_map/fault.log 2>&1
	cat $(CHECKS_DIR)/memory_map/fault.log
	grep -q 'missing macro u_dequant.u_quant_high.u_macro' $(CHECKS_DIR)/memory_map/fault.log
	cmp -s doc/memory_map.rst $(CHECKS_DIR)/memory_map/fault.rst

# The register file's start invariant: an op_start pulse always carries a
# clear, scan or output kind, from any state after the first clk edge
# (specification, Unit boundaries). k-induction over the RTL.
PROOF_DIR := $(CHECKS_DIR)/proofs

.PHONY: prove-start-kind prove-start-kind-fault
prove-start-kind:
	mkdir -p $(PROOF_DIR)
	sby -f -d $(PROOF_DIR)/start_kind checks/proofs/csr_start_kind.sby > $(PROOF_DIR)/start_kind.log 2>&1; \
	  status=$$?; tail -1 $(PROOF_DIR)/start_kind.log; [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(PROOF_DIR)/start_kind.log

# The same proof with a start that does not look at the kind: it must fail.
prove-start-kind-fault:
	mkdir -p $(PROOF_DIR)/fault/rtl
	sed 's/^\(  assign start_legal = \).*/\1!busy;/' rtl/jdec_csr.sv > $(PROOF_DIR)/fault/rtl/jdec_csr.sv
	! cmp -s rtl/jdec_csr.sv $(PROOF_DIR)/fault/rtl/jdec_csr.sv
	sed 's|^rtl/jdec_csr.sv$$|$(PROOF_DIR)/fault/rtl/jdec_csr.sv|' checks/proofs/csr_start_kind.sby > $(PROOF_DIR)/fault.sby
	! sby -f -d $(PROOF_DIR)/start_kind_fault $(PROOF_DIR)/fault.sby > $(PROOF_DIR)/start_kind_fault.log 2>&1
	grep 'DONE (FAIL' $(PROOF_DIR)/start_kind_fault.log

# Hand mutants of the bus-error logic, which sign-off's draw may miss: the
# top-level bench must catch each. A list with an edit that changes nothing
# must fail.
.PHONY: bus-error-mutants bus-error-mutants-fault
bus-error-mutants:
	python3 scripts/hand_mutants.py design.json tests/faults/bus_error_mutants.txt $(CHECKS_DIR)/bus_error_mutants

bus-error-mutants-fault:
	mkdir -p $(CHECKS_DIR)/bus_error_mutants_fault
	echo 'no_change jdec_csr.sv s/no such text/nothing/' > $(CHECKS_DIR)/bus_error_mutants_fault/list.txt
	! python3 scripts/hand_mutants.py design.json $(CHECKS_DIR)/bus_error_mutants_fault/list.txt \
	  $(CHECKS_DIR)/bus_error_mutants_fault

# IR drop with one feed point a bump (the middle one of each pad's five), the
# bound that the integration notes give a chip that cannot meet the 16 um pad:
# a copy of a grade's configuration (IR_GRADE) whose shared settings have
# the other feed points taken out.
IR_GRADE ?= jdec
.PHONY: ir-single
ir-single:
	mkdir -p build/signoff
	sed -E '/^  \["M9", [0-9.]+, (23\.0|26\.5|33\.5|37\.0|73\.0|76\.5|83\.5|87\.0)\],?$$/d' signoff/parts/jdec_block.toml \
	  > build/signoff/ir_single_block.toml
	[ $$(grep -c '^  \["M9", ' build/signoff/ir_single_block.toml) -eq 32 ]
	sed 's|signoff/parts/jdec_block.toml|build/signoff/ir_single_block.toml|' signoff/$(IR_GRADE).toml > build/signoff/ir_single.toml
	grep -q 'build/signoff/ir_single_block.toml' build/signoff/ir_single.toml
	signoff run build/signoff/ir_single.toml --only power,ir --out build/signoff/ir_single -j 2 \
	  > build/signoff/ir_single.log 2>&1; grep -E '^(PASS|FAIL|SIGNOFF) |drop/' build/signoff/ir_single.log; \
	  grep -q '^PASS  ir ' build/signoff/ir_single.log

# The 1 GHz grade's design description: design.json with the core clock at
# 1.0 ns and nothing else changed.
.PHONY: check-grade-design check-grade-design-fault
check-grade-design:
	python3 scripts/grade_design.py --check design_1ghz.json

# A copy whose bench list lost a run: the check must fail.
check-grade-design-fault:
	mkdir -p $(CHECKS_DIR)
	grep -v '"+test=padding",' design_1ghz.json > $(CHECKS_DIR)/fault_grade_design.json
	! cmp -s design_1ghz.json $(CHECKS_DIR)/fault_grade_design.json
	! python3 scripts/grade_design.py --check $(CHECKS_DIR)/fault_grade_design.json

# Pins and pin order: every signal pin of a placed DEF at the place, layer
# and shape of release 2.0's pin map, from which the floorplan places them.
# Pins are placed in the floorplan, so CI's global placement serves.
.PHONY: check-pins check-pins-fault
PINS_DEF ?= build/flow/4_global_place.def
check-pins: $(PINS_DEF)
	python3 scripts/pin_list.py $(PINS_DEF) flow/pin_map.txt

# A map with clk moved 100 um north: the check must fail.
check-pins-fault: $(PINS_DEF)
	mkdir -p $(CHECKS_DIR)
	sed -E 's/^(clk INPUT M4 -42 -12 42 12 [0-9]+) ([0-9]+)/\1 1\2/' flow/pin_map.txt > $(CHECKS_DIR)/fault_pins.txt
	! cmp -s flow/pin_map.txt $(CHECKS_DIR)/fault_pins.txt
	! python3 scripts/pin_list.py $(PINS_DEF) $(CHECKS_DIR)/fault_pins.txt
