# Synthesis through detailed placement for jdec, and the flow's own checks.
# Included by the top Makefile from the project's root.

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
RTL_FILES ?= rtl/jdec_pkg.sv $(filter-out rtl/jdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*)
FLOW_SETUP_FILES := flow/setup.tcl flow/grade.tcl

# Content stamps. A stage depends on a stamp of its source files, and the
# stamp is rewritten only when their content differs from the last build's,
# so that a checkout's or a touch's new dates redo nothing. Built inputs
# (databases, netlists, lists) stay direct prerequisites.
STAMP_DIR := build/stamps
stamp = $(STAMP_DIR)/$(1).sha256

define stamp_rule
$(STAMP_DIR)/$(1).sha256: FORCE_STAMP
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE_STAMP

# Each stage keeps its log; a failed stage shows the end of it.
define run_stage
	$(PNR) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || (tail -30 $(FLOW_DIR)/$(2).log; exit 1)
endef

.PHONY: synth floorplan place global-place flow-ci check-design-fault flow-pictures check-floorplan check-floorplan-fault check-withdrawn-fault

# macro views, without withdrawn macros
$(eval $(call stamp_rule,macros,flow/macro_list.sh $(wildcard rtl/jdec_sram_*.sv)))
$(FLOW_DIR)/macros.lef.list $(FLOW_DIR)/macros.lib.list &: $(call stamp,macros)
	flow/macro_list.sh $(PLATFORM_DIR) $(FLOW_DIR)

synth: $(SYNTH_DIR)/jdec.v
$(eval $(call stamp_rule,synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/grade.tcl flow/check_withdrawn.sh))
$(SYNTH_DIR)/jdec.v: $(call stamp,synth) $(FLOW_DIR)/macros.lib.list
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_DIR) jdec constraints/jdec_func.sdc $(FLOW_DIR)/macros.lib.list $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	cp constraints/jdec_func.sdc $(SYNTH_DIR)/jdec.sdc
	flow/check_withdrawn.sh $@

floorplan: $(FLOW_DIR)/2_power.odb
$(eval $(call stamp_rule,floorplan,flow/floorplan.tcl flow/pin_map.txt $(FLOW_SETUP_FILES)))
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/jdec.v $(call stamp,floorplan) $(FLOW_DIR)/macros.lef.list
	$(call run_stage,flow/floorplan.tcl,1_floorplan)
$(eval $(call stamp_rule,power,flow/power.tcl flow/power_grid.tcl $(FLOW_SETUP_FILES)))
$(FLOW_DIR)/2_power.odb: $(FLOW_DIR)/1_floorplan.odb $(call stamp,power)
	$(call run_stage,flow/power.tcl,2_power)
$(eval $(call stamp_rule,scan_swap,flow/scan_swap.tcl $(FLOW_SETUP_FILES)))
$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/2_power.odb $(call stamp,scan_swap)
	$(call run_stage,flow/scan_swap.tcl,3_scan_swap)

global-place: $(FLOW_DIR)/4_global_place.odb
$(eval $(call stamp_rule,global_place,flow/global_place.tcl $(FLOW_SETUP_FILES) $(CONSTRAINTS)))
$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_scan_swap.odb $(call stamp,global_place)
	$(call run_stage,flow/global_place.tcl,4_global_place)

place: $(FLOW_DIR)/5_detail_place.odb
$(eval $(call stamp_rule,detail_place,flow/detail_place.tcl $(FLOW_SETUP_FILES) flow/check_withdrawn.sh))
$(FLOW_DIR)/5_detail_place.odb: $(FLOW_DIR)/4_global_place.odb $(call stamp,detail_place)
	$(call run_stage,flow/detail_place.tcl,5_detail_place)
	flow/check_withdrawn.sh $(FLOW_DIR)/5_detail_place.def

# CI: the flow through global placement, held to its constraints, macros
# and supplies, then its netlist against the RTL and the early sign-off.
flow-ci: $(FLOW_DIR)/4_global_place.odb
	$(call run_stage,flow/check_design.tcl,check_design)
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_DIR)/check_design.log
	flow/check_withdrawn.sh $(FLOW_DIR)/4_global_place.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv
	signoff run signoff/jdec.toml --early $(FLOW_DIR)/4_global_place.def --out build/signoff/early
	signoff run signoff/jdec_1ghz.toml --early $(FLOW_DIR)/4_global_place.def --out build/signoff/early_1ghz

# The CI check on a damaged copy: a constraint that names nothing, an output
# without its delay, a macro turned to S and a flop without VDD must each be
# reported, and the check must fail.
check-design-fault: $(FLOW_DIR)/4_global_place.odb
	$(call run_stage,flow/fault_design.tcl,fault_design)
	{ cat constraints/jdec_func.sdc; \
	  echo 'set_false_path -to [get_pins no_such_cell/D]'; \
	  echo 'unset_output_delay -clock [get_clocks clk] [get_ports pix_tvalid]'; } > $(FLOW_DIR)/fault.sdc
	! CHECK_STAGE=fault_design CHECK_SDC=$(FLOW_DIR)/fault.sdc $(PNR) flow/check_design.tcl \
	  > $(FLOW_DIR)/check_design_fault.log 2>&1
	grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(FLOW_DIR)/check_design_fault.log
	grep 'check_setup is not clean' $(FLOW_DIR)/check_design_fault.log
	grep 'is in orientation R180' $(FLOW_DIR)/check_design_fault.log
	grep 'is not on VDD' $(FLOW_DIR)/check_design_fault.log

# pictures of the floorplan and the placed block
flow-pictures: $(FLOW_DIR)/5_detail_place.odb
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FLOW_DIR)/1_floorplan.def > $(FLOW_DIR)/picture.def
	PICTURE_DEF=$(FLOW_DIR)/picture.def PICTURE_PNG=$(FLOW_DIR)/floorplan.png $(PICTURE) flow/picture.tcl
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FLOW_DIR)/5_detail_place.def > $(FLOW_DIR)/picture.def
	PICTURE_DEF=$(FLOW_DIR)/picture.def PICTURE_PNG=$(FLOW_DIR)/placement.png $(PICTURE) flow/picture.tcl

# the placed block against the floorplan and scan targets
FLOORPLAN_DEF ?= $(FLOW_DIR)/5_detail_place.def
check-floorplan: $(FLOORPLAN_DEF:.def=.odb)
	CHECK_DEF=$(FLOORPLAN_DEF) $(CHECK) scripts/check_floorplan.tcl

# A copy of the placed DEF with one cache macro turned to S: the check must fail.
check-floorplan-fault: $(FLOW_DIR)/5_detail_place.odb
	sed '0,/\(fakeram_256x64 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/s//\1 S ;/' \
	  $(FLOW_DIR)/5_detail_place.def > $(FLOW_DIR)/fault_rotated.def
	! CHECK_DEF=$(FLOW_DIR)/fault_rotated.def $(CHECK) scripts/check_floorplan.tcl

# A netlist with a withdrawn macro: the check must fail.
check-withdrawn-fault: $(SYNTH_DIR)/jdec.v
	sed '0,/fakeram_256x64 /s//fakeram_256x128 /' $(SYNTH_DIR)/jdec.v > $(SYNTH_DIR)/fault_withdrawn.v
	! flow/check_withdrawn.sh $(SYNTH_DIR)/fault_withdrawn.v

# Clock tree, routing and finish. Each stage starts from the last one's
# database, at both corners.
LATE_SETUP_FILES := flow/corners.tcl flow/grade.tcl

.PHONY: cts route global-route finish gds

cts: $(FLOW_DIR)/6_cts.odb
$(eval $(call stamp_rule,cts,flow/clock_tree.tcl $(LATE_SETUP_FILES) $(CONSTRAINTS)))
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_detail_place.odb $(call stamp,cts)
	$(call run_stage,flow/clock_tree.tcl,6_cts)

global-route: $(FLOW_DIR)/7_1_global_route.odb
$(eval $(call stamp_rule,global_route,flow/global_route.tcl $(LATE_SETUP_FILES) $(CONSTRAINTS)))
$(FLOW_DIR)/7_1_global_route.odb: $(FLOW_DIR)/6_cts.odb $(call stamp,global_route)
	$(call run_stage,flow/global_route.tcl,7_1_global_route)
	@awk '/^Total / { total = $$NF } END { if (total != 0) { print "global route: overflow " total; exit 1 } }' \
	  $(FLOW_DIR)/7_1_global_route.log || (rm -f $@; exit 1)

route: $(FLOW_DIR)/7_2_route.odb
$(eval $(call stamp_rule,route,flow/detail_route.tcl $(LATE_SETUP_FILES)))
$(FLOW_DIR)/7_2_route.odb: $(FLOW_DIR)/7_1_global_route.odb $(call stamp,route)
	$(call run_stage,flow/detail_route.tcl,7_2_route)

finish: $(FLOW_DIR)/final.odb
$(eval $(call stamp_rule,finish,flow/finish.tcl $(LATE_SETUP_FILES)))
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/7_2_route.odb $(call stamp,finish)
	$(call run_stage,flow/finish.tcl,8_finish)

# GDS: the final DEF with the cells' layouts, the SRAMs left empty
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(shell cat $(FLOW_DIR)/macros.lef.list 2>/dev/null)

gds: $(FLOW_DIR)/final.gds
$(eval $(call stamp_rule,gds,flow/merge_gds.py))
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(call stamp,gds)
	klayout -zz -rd def_file=$(FLOW_DIR)/final.def -rd lefs="$(LEF_FILES)" -rd gds="$(GDS_FILES)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ -r flow/merge_gds.py \
	  > $(FLOW_DIR)/8_gds.log 2>&1 || (tail -30 $(FLOW_DIR)/8_gds.log; exit 1)

# Scan capture: the register port's flops run on clk, so their paths to and
# from the core's flops are timed for hold too, which neither sign-off mode
# does. Routed layout, extracted parasitics, SS and FF.
.PHONY: check-capture check-capture-fault
CAPTURE_LAYOUT ?= $(FLOW_DIR)
check-capture: $(CAPTURE_LAYOUT)/final.odb
	CAPTURE_DB=$(CAPTURE_LAYOUT)/final.odb CAPTURE_SPEF=$(CAPTURE_LAYOUT)/final.spef CAPTURE_SDC=constraints/jdec_capture.sdc \
	  $(PNR) scripts/check_capture.tcl > $(CAPTURE_LAYOUT)/check_capture.log 2>&1 || \
	  (grep '^check_capture' $(CAPTURE_LAYOUT)/check_capture.log; exit 1)
	grep '^check_capture' $(CAPTURE_LAYOUT)/check_capture.log

# The same check asked for a hold margin that no layout gives: it must fail.
check-capture-fault: $(FLOW_DIR)/final.odb
	! CAPTURE_DB=$(FLOW_DIR)/final.odb CAPTURE_SPEF=$(FLOW_DIR)/final.spef CAPTURE_SDC=constraints/jdec_capture.sdc \
	  CAPTURE_HOLD_MARGIN=1000 $(PNR) scripts/check_capture.tcl > $(FLOW_DIR)/check_capture_fault.log 2>&1
	grep 'check_capture: FAIL, hold slack' $(FLOW_DIR)/check_capture_fault.log

# picture of the routed layout, from the merged GDS
.PHONY: layout-picture
layout-picture: $(FLOW_DIR)/layout.png
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/final.gds flow/layout_picture.py
	klayout -zz -rd gds=$< -rd lefs="$$(cat $(FLOW_DIR)/macros.lef.list)" -rd out=$@ -r flow/layout_picture.py \
	  > $(FLOW_DIR)/layout_picture.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/layout_picture.log; exit 1)
