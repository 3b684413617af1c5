# The ECO stage: an RTL change applied to the routed database of the last
# release. Included by the top Makefile from the project's root, after the
# flow. Release 1.1 (the bus-error ECO on release 1.0, commit 35e08fa) last
# ran it; neither make signoff nor make ci runs it.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(ECO_SRC)/rtl/jdec_pkg.sv $(filter-out $(ECO_SRC)/rtl/jdec_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-src eco-synth eco eco-gds eco-picture eco-patches

# Without a patch there is nothing to apply, and the stage stops.
eco-patches:
	@if [ -z "$(ECO_PATCHES)" ]; then \
	  echo "eco: no patch in eco/; an ECO needs the RTL change as eco/rtl.patch (and a bench change as eco/tb.patch)"; \
	  exit 1; fi

# The patched copy of the RTL and the bench. The copy is made anew each
# time, and the patched RTL's own stamp changes only with its content, so a
# change of the bench alone redoes no synthesis.
eco-src: $(ECO_SRC)/patched
$(eval $(call stamp_rule,eco_src,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv)) $(shell find tb -type f | sort)))
$(ECO_SRC)/patched: $(call stamp,eco_src) | eco-patches
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && sha256sum rtl/*.sv > rtl.sha256.new
	if cmp -s $(ECO_SRC)/rtl.sha256.new $(ECO_SRC)/rtl.sha256; then rm $(ECO_SRC)/rtl.sha256.new; \
	  else mv $(ECO_SRC)/rtl.sha256.new $(ECO_SRC)/rtl.sha256; fi
	touch $@

$(ECO_SRC)/rtl.sha256: $(ECO_SRC)/patched

# synthesis of the patched RTL, as for the release
eco-synth: $(ECO_SYNTH_DIR)/jdec.v
$(eval $(call stamp_rule,eco_synth,$(CONSTRAINTS) tools/synth.tcl flow/check_withdrawn.sh))
$(ECO_SYNTH_DIR)/jdec.v: $(ECO_SRC)/rtl.sha256 $(call stamp,eco_synth) $(FLOW_DIR)/macros.lib.list
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH) $(ECO_SYNTH_DIR) jdec constraints/jdec_func.sdc $(FLOW_DIR)/macros.lib.list $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	flow/check_withdrawn.sh $@

# The cones to carry over, as edits of the routed database.
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(shell cat $(FLOW_DIR)/macros.lef.list 2>/dev/null)
ECO_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz))

$(eval $(call stamp_rule,eco_cones,scripts/eco_cones.py))
$(ECO_FLOW_DIR)/edits.tcl: $(ECO_SYNTH_DIR)/jdec.v $(FLOW_DIR)/final.odb $(call stamp,eco_cones)
	mkdir -p $(ECO_FLOW_DIR)
	python3 scripts/eco_cones.py $(ECO_SYNTH_DIR)/jdec.v $(FLOW_DIR)/final.v $@ $(ECO_FLOW_DIR)/cones.txt \
	  $(ECO_LEFS) --lib $(ECO_LIBS)

# the ECO's layout, from the cones to fill and parasitics
eco: $(ECO_FLOW_DIR)/final.odb
$(eval $(call stamp_rule,eco_layout,flow/eco.tcl $(LATE_SETUP_FILES) $(CONSTRAINTS)))
$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/edits.tcl $(FLOW_DIR)/final.odb $(call stamp,eco_layout)
	ECO_START=$(FLOW_DIR)/final.odb ECO_DIR=$(ECO_FLOW_DIR) ECO_EDITS=$(ECO_FLOW_DIR)/edits.tcl \
	  $(PNR) flow/eco.tcl > $(ECO_FLOW_DIR)/eco.log 2>&1 || (tail -30 $(ECO_FLOW_DIR)/eco.log; exit 1)

eco-gds: $(ECO_FLOW_DIR)/final.gds
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb $(call stamp,gds)
	klayout -zz -rd def_file=$(ECO_FLOW_DIR)/final.def -rd lefs="$(LEF_FILES)" -rd gds="$(GDS_FILES)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ -r flow/merge_gds.py \
	  > $(ECO_FLOW_DIR)/gds.log 2>&1 || (tail -30 $(ECO_FLOW_DIR)/gds.log; exit 1)

eco-picture: $(ECO_FLOW_DIR)/layout.png
$(ECO_FLOW_DIR)/layout.png: $(ECO_FLOW_DIR)/final.gds flow/layout_picture.py
	klayout -zz -rd gds=$< -rd lefs="$$(cat $(FLOW_DIR)/macros.lef.list)" -rd out=$@ -r flow/layout_picture.py \
	  > $(ECO_FLOW_DIR)/layout_picture.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/layout_picture.log; exit 1)

# Without a patch in eco/, the stage must stop with its message.
.PHONY: eco-fault
eco-fault:
	! $(MAKE) --no-print-directory eco-src ECO_PATCHES= > $(ECO_DIR).fault.log 2>&1
	grep 'eco: no patch in eco/' $(ECO_DIR).fault.log
