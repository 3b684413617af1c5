# Survivors of sign-off's mutant draw that a unit bench can show. Each mutant
# is a sed edit of one RTL file, applied to a copy in the build folder. The
# register port's and the entropy decoder's unit benches are built as
# unit-regport and unit-entropy build them, once on the RTL, where they must
# pass, and once on each copy, where they must fail. Runs on its own from the
# project's root: make -f checks/mutants.mk unit-mutants

MUTANTS_MK := $(lastword $(MAKEFILE_LIST))
MUTANTS_DIR ?= build/checks/mutants
MUTANTS_BUILD := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal
MUTANTS_REGPORT_FILES := rtl/jdec_pkg.sv rtl/jdec_sync.sv rtl/jdec_regport.sv rtl/jdec_clock_gate.sv \
  rtl/jdec_csr_huff.sv rtl/jdec_csr.sv rtl/jdec_sram_256x32.sv rtl/jdec_sram_32x46.sv \
  tb/models/fakeram7_256x32.v tb/models/fakeram_32x46.v tb/models/ICGx2_ASAP7_75t_L.v

# Sign-off's mutant 12: every HUFF_CODE write clears bit 4 of the count of
# DC table 1, length 6 (index 21). The line goes after the write loop, so a
# write to index 21 loses the bit as well.
MUTANT_FILE_huff_count_bit4 := jdec_csr_huff.sv
MUTANT_EDIT_huff_count_bit4 := -e '/count\[t\]\[l\] <= write_data\[24:16\];/{n;n;n;a\' \
  -e "      count[1][5][4] <= 1'b0;" -e '}'

# A comment edit, which the bench cannot catch, for the fault target
MUTANT_FILE_comment_only := jdec_csr_huff.sv
MUTANT_EDIT_comment_only := -e 's|^  // minimum codes and counts$$|  // counts and minimum codes|'

MUTANTS_REGPORT := huff_count_bit4

# Sign-off's survivor 0 in the entropy decoder: bit 7 of the working
# register's changed beats stuck at 1, so beat 7 is written back to the cache
# whether the block changed it or not.
MUTANT_FILE_modified_beat7 := jdec_entropy.sv
MUTANT_EDIT_modified_beat7 := -e "s/^\( *modified_q\[i\] <= modified_now\[i\]\);$$/\1 | 8'h80;/"

# For the fault target: a comment edit, which the bench cannot catch, and a
# lost semicolon, which stops the bench before it runs
MUTANT_FILE_entropy_comment := jdec_entropy.sv
MUTANT_EDIT_entropy_comment := -e 's|// written beats, tracked at the x stage$$|// beats written, tracked at the x stage|'
MUTANT_FILE_entropy_syntax := jdec_entropy.sv
MUTANT_EDIT_entropy_syntax := -e 's/^\( *modified_q\[i\] <= modified_now\[i\]\);$$/\1/'

MUTANTS_ENTROPY := modified_beat7

# $(1) build folder, $(2) source list
define mutants_regport_run
	mkdir -p $(1)
	$(MUTANTS_BUILD) --top-module regport_tb --Mdir $(1) -o sim $(2) tb/unit/regport_tb.sv > $(1)/build.log 2>&1 \
	  || (tail -20 $(1)/build.log; exit 1)
	$(1)/sim > $(1)/run.log 2>&1; grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -1
endef

# $(1) RTL folder, $(2) build folder; the bench's output goes to $(2).log
define mutants_entropy_run
	rm -rf $(2) $(2).log
	ENTROPY_RTL=$(abspath $(1)) ENTROPY_BUILD=$(abspath $(2)) \
	  sh tb/unit/entropy_run.sh > $(2).log 2>&1 || true
endef

.PHONY: unit-mutants unit-mutants-fault regport-reference entropy-reference

unit-mutants: regport-reference entropy-reference
	for name in $(MUTANTS_REGPORT); do \
	  $(MAKE) --no-print-directory -f $(MUTANTS_MK) regport-mutant-$$name || exit 1; \
	done
	for name in $(MUTANTS_ENTROPY); do \
	  $(MAKE) --no-print-directory -f $(MUTANTS_MK) entropy-mutant-$$name || exit 1; \
	done

regport-reference:
	$(call mutants_regport_run,$(MUTANTS_DIR)/reference,$(MUTANTS_REGPORT_FILES))
	grep -q '^BENCH PASS' $(MUTANTS_DIR)/reference/run.log && ! grep -q '^BENCH FAIL' $(MUTANTS_DIR)/reference/run.log

# A build failure or a run without a verdict fails here, not as a catch.
regport-mutant-%:
	[ -n "$(MUTANT_FILE_$*)" ]
	mkdir -p $(MUTANTS_DIR)/$*/rtl
	sed $(MUTANT_EDIT_$*) rtl/$(MUTANT_FILE_$*) > $(MUTANTS_DIR)/$*/rtl/$(MUTANT_FILE_$*)
	! cmp -s rtl/$(MUTANT_FILE_$*) $(MUTANTS_DIR)/$*/rtl/$(MUTANT_FILE_$*)
	$(call mutants_regport_run,$(MUTANTS_DIR)/$*,$(patsubst rtl/$(MUTANT_FILE_$*),$(MUTANTS_DIR)/$*/rtl/$(MUTANT_FILE_$*),$(MUTANTS_REGPORT_FILES)))
	grep -m 3 '^BENCH ERROR' $(MUTANTS_DIR)/$*/run.log || true
	grep -q '^BENCH FAIL' $(MUTANTS_DIR)/$*/run.log || { echo "mutant $*: not caught"; exit 1; }
	echo "mutant $*: caught"

entropy-reference:
	$(call mutants_entropy_run,rtl,$(MUTANTS_DIR)/entropy_reference)
	tail -1 $(MUTANTS_DIR)/entropy_reference.log | grep '^BENCH PASS'

# Every seed's run must end in the bench's own verdict, so a build failure,
# crash or time-out fails here, not as a catch. The edit must change exactly
# one line.
entropy-mutant-%:
	[ -n "$(MUTANT_FILE_$*)" ]
	rm -rf $(MUTANTS_DIR)/$*/rtl
	mkdir -p $(MUTANTS_DIR)/$*/rtl
	cp rtl/*.sv $(MUTANTS_DIR)/$*/rtl/
	sed $(MUTANT_EDIT_$*) rtl/$(MUTANT_FILE_$*) > $(MUTANTS_DIR)/$*/rtl/$(MUTANT_FILE_$*)
	! cmp -s rtl/$(MUTANT_FILE_$*) $(MUTANTS_DIR)/$*/rtl/$(MUTANT_FILE_$*)
	[ "$$(diff rtl/$(MUTANT_FILE_$*) $(MUTANTS_DIR)/$*/rtl/$(MUTANT_FILE_$*) | grep -c '^>')" = 1 ]
	$(call mutants_entropy_run,$(MUTANTS_DIR)/$*/rtl,$(MUTANTS_DIR)/$*/bench)
	tail -1 $(MUTANTS_DIR)/$*/bench.log | grep -Eq '^BENCH (PASS|FAIL) \(' \
	  || { tail -5 $(MUTANTS_DIR)/$*/bench.log; echo "mutant $*: no verdict"; exit 1; }
	for log in $(MUTANTS_DIR)/$*/bench/run_*.log; do \
	  grep -Eq '^BENCH PASS|BENCH FAIL \(' $$log || { echo "mutant $*: no verdict in $$log"; exit 1; }; \
	done
	grep -m 3 -h '^ERROR' $(MUTANTS_DIR)/$*/bench/run_*.log || true
	grep -q 'BENCH FAIL (' $(MUTANTS_DIR)/$*/bench/run_*.log || { echo "mutant $*: not caught"; exit 1; }
	echo "mutant $*: caught"

# The comment edits must come through the build and the run and then fail
# as not caught, and the lost semicolon must fail before the runs.
unit-mutants-fault:
	! $(MAKE) --no-print-directory -f $(MUTANTS_MK) regport-mutant-comment_only
	grep -q '^BENCH PASS' $(MUTANTS_DIR)/comment_only/run.log
	! $(MAKE) --no-print-directory -f $(MUTANTS_MK) entropy-mutant-entropy_comment
	tail -1 $(MUTANTS_DIR)/entropy_comment/bench.log | grep -q '^BENCH PASS'
	! $(MAKE) --no-print-directory -f $(MUTANTS_MK) entropy-mutant-entropy_syntax
	tail -1 $(MUTANTS_DIR)/entropy_syntax/bench.log | grep -Eq '^BENCH FAIL: (lint|build)'
