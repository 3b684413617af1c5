# Worst paths of the routed design on record: the ten worst setup paths at
# SS and the five worst hold paths at FF in each mode, and the worst slack
# by group of start and end points. Included by the top Makefile from the
# project's root.

PATHS_DIR := build/checks/paths
PATHS_DEF ?= build/flow/final.def
PATHS_SPEF ?=
PATHS_THREADS := 2
PATHS_SESSIONS := func_SS func_FF shift_SS shift_FF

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
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SDC=constraints/jdec_$(word 1,$(subst _, ,$*)).sdc PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) \
	  PATHS_THREADS=$(PATHS_THREADS) PATHS_OUT=$@ \
	  $(CHECK) scripts/path_report.tcl > $(PATHS_DIR)/$*.log 2>&1 || { tail -20 $(PATHS_DIR)/$*.log; exit 1; }
	test -s $@
