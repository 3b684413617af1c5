# Aljanah-JDEC: build, checks and sign-off from the project's root.

SHELL := /bin/bash

.PHONY: help ci model-test function signoff clean

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make model-test  the reference model's tests"
	@echo "make function    sign-off's lock, design, bench and mutants checks"
	@echo "make place       synthesis through detailed placement"
	@echo "make checks      the project's own checks"
	@echo "make eco         the ECO stage: eco/*.patch on the routed database"
	@echo "make signoff     the layout from a clean build, then the full sign-off at both speed grades"

# Every layout and check target reads the ASAP7 platform from the flow
# scripts' folder; without FLOW_HOME the paths would start at /platforms.
FLOW_FREE_GOALS := help model-test function unit-tests unit-% clean check-docs check-docs-fault \
  check-grade-design check-grade-design-fault check-flow-home-fault \
  unit-mutants unit-mutants-fault regport-reference regport-mutant-% entropy-reference entropy-mutant-%
ifeq ($(strip $(FLOW_HOME)),)
ifneq ($(filter-out $(FLOW_FREE_GOALS),$(or $(MAKECMDGOALS),help)),)
$(error FLOW_HOME is not set: give it the flow scripts' folder that holds platforms/asap7, such as /opt/orfs/flow)
endif
endif

include flow/flow.mk
include checks/checks.mk
include checks/paths.mk
include checks/rates.mk
include flow/eco.mk
include flow/handoff.mk
include checks/gating.mk
include checks/power.mk
include checks/docs.mk
include checks/mutants.mk

# reference model and its generated cases
model-test:
	python3 -m pytest -q tests/test_model.py

# The function checks run on the sources alone. The 1 GHz grade shares the
# RTL, so its bench run at 1.0 ns is enough there.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_CHECKS_1GHZ ?= lock,design,bench

function:
	status=0; \
	signoff run signoff/jdec.toml --only $(FUNCTION_CHECKS) --out build/signoff/function -j 8 || status=1; \
	signoff run signoff/jdec_1ghz.toml --only $(FUNCTION_CHECKS_1GHZ) --out build/signoff/function_1ghz -j 8 || status=1; \
	exit $$status

# Without FLOW_HOME a layout target must stop at once and name the variable.
.PHONY: check-flow-home-fault
check-flow-home-fault:
	mkdir -p build/checks
	! env -u FLOW_HOME $(MAKE) --no-print-directory -n gds > build/checks/flow_home_fault.log 2>&1
	grep 'FLOW_HOME is not set' build/checks/flow_home_fault.log

# Each step runs even when an earlier one failed, so one landing shows every
# miss; the last line counts them.
CI_STEPS := model-test unit-tests function flow-ci check-floorplan check-floorplan-fault \
  check-withdrawn-fault check-cache-latency check-cache-latency-fault check-vt check-vt-fault \
  check-reset check-reset-fault check-bump-sources check-bump-sources-fault check-scan check-scan-fault \
  check-memory-map check-memory-map-fault check-rate-stall bus-error-mutants-fault \
  check-gate-enables check-gate-enables-fault check-power-saving-fault check-grade-design check-grade-design-fault check-pins check-pins-fault \
  check-flow-home-fault check-docs check-docs-fault \
  unit-mutants unit-mutants-fault

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "ci: failed:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/synth build/flow build/eco build/signoff build/checks build/equiv build/handoff build/stamps

# unit testbenches, each built alone in build/unit/NAME
UNIT_BUILD := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal
UNIT_TESTS := unit-entropy unit-upsample unit-ccache unit-regport unit-dequant unit-idct

.PHONY: unit-tests $(UNIT_TESTS)

unit-tests: $(UNIT_TESTS)

unit-entropy:
	mkdir -p build
	sh tb/unit/entropy_run.sh > build/unit-entropy.log 2>&1; status=$$?; tail -3 build/unit-entropy.log; \
	  [ $$status -eq 0 ] && tail -1 build/unit-entropy.log | grep -q '^BENCH PASS'

unit-upsample:
	mkdir -p build
	sh tb/unit/upsample_run.sh > build/unit-upsample.log 2>&1; status=$$?; tail -3 build/unit-upsample.log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' build/unit-upsample.log

define unit_bench
	mkdir -p build/unit/$(1)
	$(UNIT_BUILD) --top-module $(1)_tb --Mdir build/unit/$(1) -o sim $(2) tb/unit/$(1)_tb.sv > build/unit/$(1)/build.log 2>&1 \
	  || (tail -20 build/unit/$(1)/build.log; exit 1)
	build/unit/$(1)/sim $(3) > build/unit/$(1)/run.log 2>&1; tail -2 build/unit/$(1)/run.log; \
	  grep -q '^BENCH PASS' build/unit/$(1)/run.log && ! grep -q '^BENCH FAIL' build/unit/$(1)/run.log
endef

unit-ccache:
	$(call unit_bench,ccache,rtl/jdec_pkg.sv rtl/jdec_ccache*.sv rtl/jdec_axi_mgr.sv rtl/jdec_sram_256x64.sv rtl/jdec_clock_gate.sv \
	  tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v,)

# The register port also runs with a slow core clock, which its reset rule
# depends on.
unit-regport:
	$(call unit_bench,regport,rtl/jdec_pkg.sv rtl/jdec_sync.sv rtl/jdec_regport.sv rtl/jdec_clock_gate.sv rtl/jdec_csr_huff.sv \
	  rtl/jdec_csr.sv rtl/jdec_sram_256x32.sv rtl/jdec_sram_32x46.sv tb/models/fakeram7_256x32.v tb/models/fakeram_32x46.v \
	  tb/models/ICGx2_ASAP7_75t_L.v,)
	build/unit/regport/sim +core_period_ns=5.0 > build/unit/regport/run_slow.log 2>&1; tail -1 build/unit/regport/run_slow.log; \
	  grep -q '^BENCH PASS' build/unit/regport/run_slow.log && ! grep -q '^BENCH FAIL' build/unit/regport/run_slow.log

unit-dequant:
	$(call unit_bench,dequant,rtl/jdec_pkg.sv rtl/jdec_sram_32x46.sv tb/models/fakeram_32x46.v rtl/jdec_clock_gate.sv \
	  tb/models/ICGx2_ASAP7_75t_L.v rtl/jdec_idct_pass.sv rtl/jdec_idct.sv rtl/jdec_dequant.sv,)

unit-idct:
	$(call unit_bench,idct,rtl/jdec_pkg.sv rtl/jdec_sram_32x46.sv tb/models/fakeram_32x46.v rtl/jdec_clock_gate.sv \
	  tb/models/ICGx2_ASAP7_75t_L.v rtl/jdec_idct_pass.sv rtl/jdec_idct.sv rtl/jdec_dequant.sv,)

# Every stage from the sources to GDS and the hand-off views, then the whole
# sign-off and the project's own checks on the routed design. Each part runs
# even when an earlier one failed; the last line counts them. The sign-off
# run counts as passed only on SIGNOFF PASS.
SIGNOFF_CHECKS := check-floorplan check-capture check-reset check-reset-netlist check-vt check-cache-latency \
  check-scan check-clock-tree check-handoff check-memory-map check-rate-stall prove-start-kind bus-error-mutants \
  check-gate-enables power-breakdown power-breakdown-1ghz power-breakdown-fault check-power-saving report-paths
SIGNOFF_ON_LAYOUT := RESET_NETLIST=build/flow/final.v VT_INPUT=build/flow/final.def SCAN_DEF=build/flow/final.def \
  CLOCK_DEF=build/flow/final.def MAP_DEF=build/flow/final.def CLOCK_SPEF=build/flow/final.spef

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# One configuration a speed grade, run one after the other, since each run
# takes most of the machine's memory.
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES := jdec jdec_1ghz

signoff:
	@passed=0; failed=0; missed=""; \
	for step in gds layout-picture handoff; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; exit 1; }; \
	done; \
	mkdir -p build/signoff; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "== signoff run $$grade"; \
	  signoff run signoff/$$grade.toml --out build/signoff/$$grade -j 8 $(SIGNOFF_FLAGS) > build/signoff/$$grade.log 2>&1; \
	  grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' build/signoff/$$grade.log; \
	  if grep -q '^SIGNOFF PASS' build/signoff/$$grade.log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed signoff-run-$$grade($$(grep -o '^SIGNOFF [A-Z]*' build/signoff/$$grade.log | tail -1))"; fi; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_ON_LAYOUT); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "signoff: failed:$$missed"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
