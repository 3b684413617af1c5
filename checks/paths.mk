# Worst paths of the routed design on record: the ten worst setup paths at
# SS and the five worst hold paths at FF in each mode, and the worst slack
# by group of start and end points. Included by the top Makefile from the
# project's root.

PATHS_DIR := build/checks/paths
PATHS_DEF ?= build/flow/final.def
PATHS_SPEF ?=
PATHS_THREADS := 2
PATHS_SESSIONS := func_SS func_FF shift_SS shift_FF
# function at the 1 GHz grade, whose setup bounds are the tighter
PATHS_PERIOD_PS ?= 1000

.PHONY: report-paths report-paths-sessions

# Each mode and corner is timed in a session of its own, two at a time.
report-paths:
	mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/paths.rst $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).txt*)
	status=0; \
	$(MAKE) --no-print-directory -j 2 report-paths-sessions || status=1; \
	python3 scripts/path_table.py $(PATHS_DIR) $(PATHS_SESSIONS) > $(PATHS_DIR)/paths.rst.part || status=1; \
	[ $$status -eq 0 ] && mv $(PATHS_DIR)/paths.rst.part $(PATHS_DIR)/paths.rst && cat $(PATHS_DIR)/paths.rst

report-paths-sessions: $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).txt)

$(PATHS_DIR)/%.txt: $(PATHS_DEF) scripts/path_report.tcl
	mkdir -p $(PATHS_DIR)
	CORE_PERIOD_PS=$(PATHS_PERIOD_PS) PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SDC=constraints/jdec_$(word 1,$(subst _, ,$*)).sdc PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) \
	  PATHS_THREADS=$(PATHS_THREADS) PATHS_OUT=$@ \
	  $(CHECK) scripts/path_report.tcl > $(PATHS_DIR)/$*.log 2>&1 || { tail -20 $(PATHS_DIR)/$*.log; exit 1; }
	test -s $@

# Setup at SS and hold at FF of the routed layout at one speed grade, with
# the parasitics of a sign-off run (SPEED_SIGNOFF) of that layout, as tables
# for the speed record: the setup endpoints under SPEED_SETUP_MARGIN_PS by
# unit and kind of path, the worst ten, and hold at FF by kind of endpoint.
SPEED_DIR ?= build/checks/speed
SPEED_DB ?= build/flow/final.odb
SPEED_PERIOD_PS ?= 1000
SPEED_SIGNOFF ?= build/signoff/jdec_1ghz
SPEED_SETUP_MARGIN_PS ?= 0
SPEED_HOLD_MARGIN_PS ?= 30

.PHONY: speed-report
speed-report: $(SPEED_DB)
	mkdir -p $(SPEED_DIR)
	test -s $(SPEED_SIGNOFF)/parasitics/SS.spef && test -s $(SPEED_SIGNOFF)/parasitics/FF.spef
	for mode in func shift; do \
	  SPEED_DB=$(SPEED_DB) SPEED_SPEF_SS=$(SPEED_SIGNOFF)/parasitics/SS.spef SPEED_SPEF_FF=$(SPEED_SIGNOFF)/parasitics/FF.spef \
	    SPEED_PERIOD_PS=$(SPEED_PERIOD_PS) SPEED_MODE=$$mode SPEED_OUT=$(SPEED_DIR)/$${mode}_$(SPEED_PERIOD_PS) \
	    SPEED_SETUP_MARGIN_PS=$(SPEED_SETUP_MARGIN_PS) SPEED_HOLD_MARGIN_PS=$(SPEED_HOLD_MARGIN_PS) \
	    $(PNR) scripts/speed_report.tcl > $(SPEED_DIR)/$${mode}_$(SPEED_PERIOD_PS).log 2>&1 \
	    || { tail -20 $(SPEED_DIR)/$${mode}_$(SPEED_PERIOD_PS).log; exit 1; }; \
	  python3 scripts/speed_table.py $(SPEED_DIR)/$${mode}_$(SPEED_PERIOD_PS) > $(SPEED_DIR)/$${mode}_$(SPEED_PERIOD_PS).rst \
	    || { cat $(SPEED_DIR)/$${mode}_$(SPEED_PERIOD_PS).rst; exit 1; }; \
	done
	cat $(SPEED_DIR)/func_$(SPEED_PERIOD_PS).rst
