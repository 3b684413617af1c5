# Rate figures of the top-level testbench. Included by the top Makefile from
# the project's root.

.PHONY: check-rate-stall

# The workload run must see a slower entropy decoder. A copy of the RTL whose
# decoder loses one cycle every 64 correction bits is built like the sign-off
# bench (the design and bench files of design.json, the SRAM models), and its
# workload run must print a correction-bit figure above 1.0. The figure is
# exactly 1.0 on the RTL as it stands.
RATE_STALL_DIR := build/rate_stall
RATE_STALL_PATCH ?= tests/faults/correction_stall.patch
RATE_BUILD := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique

check-rate-stall:
	rm -rf $(RATE_STALL_DIR)
	mkdir -p $(RATE_STALL_DIR)
	cp -r rtl $(RATE_STALL_DIR)/rtl
	patch -p1 -d $(RATE_STALL_DIR) < $(RATE_STALL_PATCH)
	python3 -c 'import json; design = json.load(open("design.json")); \
	  print("\n".join(design["files"] + ["tb/models/*.v"] + design["bench"]["files"]))' \
	  | sed 's|^rtl/|$(RATE_STALL_DIR)/rtl/|' > $(RATE_STALL_DIR)/files.txt
	$(RATE_BUILD) --top-module jdec_tb -I$(RATE_STALL_DIR)/rtl --Mdir $(RATE_STALL_DIR)/obj -o bench \
	  $$(cat $(RATE_STALL_DIR)/files.txt) > $(RATE_STALL_DIR)/build.log 2>&1 \
	  || { tail -20 $(RATE_STALL_DIR)/build.log; exit 1; }
	$(RATE_STALL_DIR)/obj/bench +test=workload +period_ns=1.111 > $(RATE_STALL_DIR)/run.log 2>&1; \
	  grep -e '^rate AC refinement' -e '^FIGURE' -e '^BENCH' $(RATE_STALL_DIR)/run.log; \
	  awk '/^FIGURE correction_bit_cycles / { found++; value = $$3 } \
	    END { \
	      if (found != 1 || value !~ /^[0-9]+(\.[0-9]+)?$$/) { print "rate stall check: FAIL, no single correction_bit_cycles figure"; exit 1 } \
	      if (value + 0 <= 1.0) { print "rate stall check: FAIL, correction_bit_cycles " value " is not above 1.0"; exit 1 } \
	      print "rate stall check: PASS, correction_bit_cycles " value " above 1.0" }' $(RATE_STALL_DIR)/run.log
