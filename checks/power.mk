# Power of a routed layout at TT on the workload, by SRAM, class and unit,
# with the enable duty of the SRAMs and register groups. Included by the top
# Makefile from the project's root.
#   make power-breakdown LAYOUT=build/eco/flow OUT=build/power/eco
# LAYOUT holds final.v, final.def and final.spef.

include tools/sim.mk

LAYOUT ?= build/flow
OUT ?= build/power/$(notdir $(abspath $(LAYOUT)))
POWER_THREADS ?= 4
POWER_MIN_SHARE := 0.95
POWER_SDC := constraints/jdec_func.sdc
POWER_CELLS := build/power/cells
POWER_PROBES := checks/power/probes.sv checks/power/bind_design.sv checks/power/bind_netlist.sv
POWER_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# bench top, files and the workload run's plusargs, as sign-off runs them
# from a speed grade's design description (POWER_DESIGN), and that grade's
# core period for the constraints
POWER_DESIGN ?= design.json
POWER_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(POWER_DESIGN)"))["bench"]["top"])')
POWER_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))')
POWER_WORKLOAD = $(shell python3 -c 'import json; design = json.load(open("$(POWER_DESIGN)")); \
  print([run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()][0], \
  "+period_ns=%g" % design["clocks"][0]["period_ns"])')
POWER_CLOCK_PORTS = $(shell python3 -c 'import json; print(",".join(clock["port"] for clock in json.load(open("$(POWER_DESIGN)"))["clocks"]))')
POWER_PERIOD_PS = $(shell python3 -c 'import json; print(round(json.load(open("$(POWER_DESIGN)"))["clocks"][0]["period_ns"] * 1000))')

.PHONY: power-breakdown power-breakdown-fault power-breakdown-1ghz

# The kit's cell models, renamed for the netlist's LVT and SLVT cells, with
# tracing off below their port declarations: the activity file then holds
# each cell's pins, which is all the timer reads, and the run takes a
# fraction of the time that tracing every internal wire took.
$(POWER_CELLS)/cells_L.v $(POWER_CELLS)/cells_SL.v:
	mkdir -p $(POWER_CELLS)
	for flavour in L SL; do \
	  cat $(POWER_STDCELL)/asap7sc7p5t_*_RVT_TT_*.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" | awk ' \
	    /^module / { in_module = 1; body = 0 } \
	    in_module && !body && !/^[ \t]*(module|input|output|inout)[ \t]/ && !/^[ \t]*$$/ { \
	      print "/*verilator tracing_off*/"; body = 1 } \
	    /^endmodule/ { if (body) print "/*verilator tracing_on*/"; in_module = 0 } \
	    { print }' > $(POWER_CELLS)/cells_$$flavour.v || exit 1; \
	done

# Each part's wall time goes to times.txt.
power-breakdown: $(POWER_CELLS)/cells_L.v
	@for file in final.v final.def final.spef; do \
	  [ -f $(LAYOUT)/$$file ] || { echo "power_breakdown: FAIL: no $(LAYOUT)/$$file"; exit 1; }; \
	done
	rm -rf $(OUT) && mkdir -p $(OUT)
	sh flow/macro_list.sh $(FLOW_HOME)/platforms/asap7 $(OUT)/macros
	@echo "== netlist build"; start=$$(date +%s); \
	$(VERILATE_ACTIVITY) $(VERILATE_NETLIST) --timescale 1ns/1ps --top-module $(POWER_BENCH_TOP) \
	  -Mdir $(OUT)/obj -o bench $(LAYOUT)/final.v $(POWER_CELLS)/cells_L.v $(POWER_CELLS)/cells_SL.v \
	  $(sort $(wildcard tb/models/fakeram*.v)) $(POWER_BENCH_FILES) $(POWER_PROBES) > $(OUT)/build.log 2>&1 \
	  || { tail -20 $(OUT)/build.log; exit 1; }; \
	echo "netlist build $$(( $$(date +%s) - start )) s" >> $(OUT)/times.txt
	@echo "== workload run: $(POWER_WORKLOAD)"; start=$$(date +%s); \
	$(OUT)/obj/bench $(VERILATE_RUN_NETLIST) +power_saif=$(OUT)/all_scopes.saif $(POWER_WORKLOAD) > $(OUT)/sim.log 2>&1 \
	  || { tail -20 $(OUT)/sim.log; exit 1; }; \
	echo "workload run $$(( $$(date +%s) - start )) s" >> $(OUT)/times.txt; \
	grep -e '^test workload' -e '^BENCH' $(OUT)/sim.log
	python3 scripts/power_breakdown.py duty $(OUT)/sim.log $(OUT)/duty.txt
	python3 scripts/power_breakdown.py scope $(OUT)/all_scopes.saif $(OUT)/activity.saif $(POWER_BENCH_TOP)/dut
	rm $(OUT)/all_scopes.saif
	@echo "== power"; start=$$(date +%s); \
	CORE_PERIOD_PS=$(POWER_PERIOD_PS) POWER_DEF=$(LAYOUT)/final.def POWER_SPEF=$(LAYOUT)/final.spef POWER_SAIF=$(OUT)/activity.saif \
	  POWER_SCOPE=$(POWER_BENCH_TOP)/dut POWER_SDC=$(POWER_SDC) POWER_MACROS=$(OUT)/macros POWER_OUT=$(OUT)/instances.tsv \
	  POWER_MIN_SHARE=$(POWER_MIN_SHARE) POWER_THREADS=$(POWER_THREADS) \
	  $(CHECK) scripts/power_breakdown.tcl > $(OUT)/power.log 2>&1; status=$$?; \
	grep -e '^annotated pins' -e '^drivers without' -e '^power_breakdown' $(OUT)/power.log; \
	[ $$status -eq 0 ] && grep -q '^power_breakdown: instance table written' $(OUT)/power.log \
	  || { tail -20 $(OUT)/power.log; exit 1; }; \
	echo "power $$(( $$(date +%s) - start )) s" >> $(OUT)/times.txt
	python3 scripts/power_breakdown.py breakdown $(OUT)/instances.tsv $(OUT)/sim.log $(OUT)/report.txt \
	  $(OUT)/units.csv rtl/jdec.sv $(POWER_CLOCK_PORTS) $(LAYOUT)
	@cat $(OUT)/times.txt

# The power step must refuse a layout whose SPEF is empty and an activity
# file that annotates almost nothing (here only two ports of the design),
# each with its own message.
POWER_FAULT_DIR := build/power/fault

# The same at 1 GHz: the workload run at 1.0 ns and the 1 GHz constraints.
power-breakdown-1ghz:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-breakdown POWER_DESIGN=design_1ghz.json \
	  OUT=$(OUT)_1ghz

power-breakdown-fault:
	rm -rf $(POWER_FAULT_DIR) && mkdir -p $(POWER_FAULT_DIR)
	sh flow/macro_list.sh $(FLOW_HOME)/platforms/asap7 $(POWER_FAULT_DIR)/macros
	: > $(POWER_FAULT_DIR)/empty.spef
	printf '%s\n' '(SAIFILE' '(SAIFVERSION "2.0")' '(DIRECTION "backward")' '(DIVIDER / )' '(TIMESCALE 1ps)' \
	  '(DURATION 1111000)' ' (INSTANCE $(POWER_BENCH_TOP)' '  (INSTANCE dut' '   (NET' \
	  '    (clk (T0 555500) (T1 555500) (TZ 0) (TX 0) (TB 0) (TC 2000))' \
	  '    (rst_n (T0 0) (T1 1111000) (TZ 0) (TX 0) (TB 0) (TC 0))' '   )' '  )' ' )' ')' > $(POWER_FAULT_DIR)/ports.saif
	status=0; \
	CORE_PERIOD_PS=$(POWER_PERIOD_PS) POWER_DEF=$(LAYOUT)/final.def POWER_SPEF=$(POWER_FAULT_DIR)/empty.spef POWER_SAIF=$(POWER_FAULT_DIR)/ports.saif \
	  POWER_SCOPE=$(POWER_BENCH_TOP)/dut POWER_SDC=$(POWER_SDC) POWER_MACROS=$(POWER_FAULT_DIR)/macros POWER_OUT=$(POWER_FAULT_DIR)/spef.tsv \
	  POWER_MIN_SHARE=$(POWER_MIN_SHARE) POWER_THREADS=$(POWER_THREADS) \
	  $(CHECK) scripts/power_breakdown.tcl > $(POWER_FAULT_DIR)/spef.log 2>&1 && status=1; \
	grep '^power_breakdown: FAIL: the parasitics file is empty' $(POWER_FAULT_DIR)/spef.log || status=1; \
	CORE_PERIOD_PS=$(POWER_PERIOD_PS) POWER_DEF=$(LAYOUT)/final.def POWER_SPEF=$(LAYOUT)/final.spef POWER_SAIF=$(POWER_FAULT_DIR)/ports.saif \
	  POWER_SCOPE=$(POWER_BENCH_TOP)/dut POWER_SDC=$(POWER_SDC) POWER_MACROS=$(POWER_FAULT_DIR)/macros POWER_OUT=$(POWER_FAULT_DIR)/saif.tsv \
	  POWER_MIN_SHARE=$(POWER_MIN_SHARE) POWER_THREADS=$(POWER_THREADS) \
	  $(CHECK) scripts/power_breakdown.tcl > $(POWER_FAULT_DIR)/saif.log 2>&1 && status=1; \
	grep '^power_breakdown: FAIL: only .* of the pins have activity' $(POWER_FAULT_DIR)/saif.log || status=1; \
	exit $$status

# The power outside the SRAMs against release 1.1's, from the same script on
# both layouts: release 2.0's target is at least 15% below. Release 1.1's
# report is kept in checks/power/release-1.1.txt, which power-release-1.1
# writes again from the release commit.
POWER_SAVING_LEAST := 15
RELEASE_1_1 := 35e08fa
RELEASE_1_1_DIR := build/release-1.1

.PHONY: check-power-saving check-power-saving-fault power-release-1.1

check-power-saving:
	python3 scripts/power_breakdown.py saving checks/power/release-1.1.txt $(OUT)/report.txt $(POWER_SAVING_LEAST)

# Release 1.1 against itself saves nothing: the check must fail.
check-power-saving-fault:
	! python3 scripts/power_breakdown.py saving checks/power/release-1.1.txt checks/power/release-1.1.txt \
	  $(POWER_SAVING_LEAST)

power-release-1.1:
	rm -rf $(RELEASE_1_1_DIR) && mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)
	$(MAKE) -C $(RELEASE_1_1_DIR) eco > $(RELEASE_1_1_DIR).log 2>&1 || (tail -20 $(RELEASE_1_1_DIR).log; exit 1)
	$(MAKE) power-breakdown LAYOUT=$(RELEASE_1_1_DIR)/build/eco/flow OUT=build/power/release-1.1
	{ echo "Generated by make power-release-1.1 (scripts/power_breakdown.py on release 1.1's"; \
	  echo "layout, rebuilt from commit $(RELEASE_1_1)); do not edit."; echo; \
	  sed '1s#.*#Layout: release 1.1 (commit $(RELEASE_1_1)), build/eco/flow#' build/power/release-1.1/report.txt; \
	} > checks/power/release-1.1.txt
