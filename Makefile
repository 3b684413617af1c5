# Aljanah-JDEC: build, checks and sign-off from the project's root.

SHELL := /bin/bash

.PHONY: help ci model-test function early signoff pending-check clean

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make model-test  the reference model's tests"
	@echo "make function    sign-off's lock, design, bench and mutants checks"
	@echo "make place       synthesis through detailed placement"
	@echo "make checks      the project's own checks"
	@echo "make signoff     every level from a clean build, then the full sign-off"

include flow/flow.mk
include checks/checks.mk

# reference model and its generated cases
model-test:
	python3 -m pytest -q tests/test_model.py

# The function checks run on the sources alone.
FUNCTION_CHECKS ?= lock,design,bench,mutants

function:
	signoff run signoff/jdec.toml --only $(FUNCTION_CHECKS) --out build/signoff/function -j 8

# Each step runs even when an earlier one failed, so one landing shows every
# miss; the last line counts them.
CI_STEPS := model-test function flow-ci check-floorplan-placed check-floorplan-fault \
  check-withdrawn-fault check-cache-latency check-cache-latency-fault check-vt check-vt-fault \
  check-reset check-reset-fault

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

# the floorplan check on the design that CI places
check-floorplan-placed: $(FLOW_DIR)/4_global_place.odb
	CHECK_DEF=$(FLOW_DIR)/4_global_place.def $(CHECK) scripts/check_floorplan.tcl

clean:
	rm -rf build/synth build/flow build/signoff build/checks build/equiv
