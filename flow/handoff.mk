# Hand-off views of the routed block in build/handoff, and their check.
# Included by the top Makefile from the project's root, after the flow.

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,jdec.gds jdec.lef jdec.pins jdec.v jdec.spef \
  jdec_func.sdc jdec_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),jdec_$(corner).lib))
HANDOFF_SETUP := $(FLOW_DIR)/macros.lib.list

# One session, its log kept; a failed one shows the end of it.
define run_handoff
	$(1) $(HANDOFF_PNR) $(2) > $(HANDOFF_DIR)/$(3).log 2>&1 || (tail -30 $(HANDOFF_DIR)/$(3).log; exit 1)
endef

.PHONY: handoff check-handoff check-handoff-fault

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK_VIEWS)

$(HANDOFF_DIR)/.folder:
	mkdir -p $(HANDOFF_DIR)
	touch $@

# copies of the flow's layout, netlist and parasitics
$(HANDOFF_DIR)/jdec.gds: $(FLOW_DIR)/final.gds | $(HANDOFF_DIR)/.folder
	cp $< $@

$(HANDOFF_DIR)/jdec.v: $(FLOW_DIR)/final.odb | $(HANDOFF_DIR)/.folder
	cp $(FLOW_DIR)/final.v $@

$(HANDOFF_DIR)/jdec.spef: $(FLOW_DIR)/final.odb | $(HANDOFF_DIR)/.folder
	cp $(FLOW_DIR)/final.spef $@

$(eval $(call stamp_rule,handoff_abstract,flow/handoff_abstract.tcl flow/handoff_setup.tcl))
$(HANDOFF_DIR)/jdec.lef $(HANDOFF_DIR)/jdec.pins &: $(FLOW_DIR)/final.odb $(call stamp,handoff_abstract) $(HANDOFF_SETUP) \
  | $(HANDOFF_DIR)/.folder
	$(call run_handoff,,flow/handoff_abstract.tcl,abstract)

$(eval $(call stamp_rule,handoff_sdc,flow/handoff_sdc.tcl flow/handoff_setup.tcl $(CONSTRAINTS)))
$(HANDOFF_DIR)/jdec_func.sdc $(HANDOFF_DIR)/jdec_shift.sdc &: $(FLOW_DIR)/final.odb $(call stamp,handoff_sdc) $(HANDOFF_SETUP) \
  | $(HANDOFF_DIR)/.folder
	$(call run_handoff,,flow/handoff_sdc.tcl,sdc)

# The timing views' constraints: function without the input drivers.
$(eval $(call stamp_rule,handoff_constraints,$(CONSTRAINTS)))
$(HANDOFF_DIR)/model_func.sdc: $(call stamp,handoff_constraints) | $(HANDOFF_DIR)/.folder
	sed '/^set_driving_cell/d' constraints/jdec_func.sdc > $@
	! grep -n set_driving_cell $@ $(filter %.tcl,$(CONSTRAINTS))

# Each corner in a session of its own, with only its libraries loaded.
$(eval $(call stamp_rule,handoff_model,flow/handoff_model.tcl flow/handoff_setup.tcl))
$(HANDOFF_DIR)/jdec_%.lib: $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/model_func.sdc $(call stamp,handoff_model) $(HANDOFF_SETUP)
	$(call run_handoff,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/model_func.sdc,flow/handoff_model.tcl,model_$*)

# The abstract's, the pin order's and the timing views' pins against the
# netlist's ports. The check targets read the views as they stand and
# rebuild nothing, so that they never start the flow.
HANDOFF_CHECK = python3 scripts/check_handoff.py jdec
HANDOFF_CHECK_VIEWS = $(HANDOFF_CHECK) $(HANDOFF_DIR)/jdec.v $(HANDOFF_DIR)/jdec.lef $(HANDOFF_DIR)/jdec.pins \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jdec_$(corner).lib)

check-handoff:
	$(HANDOFF_CHECK_VIEWS)

# An abstract with one pin renamed and its supplies moved to M8, and a
# timing view without another pin: the check must fail on each.
check-handoff-fault:
	sed -e 's/^\(  \(PIN\|END\) \)bs_tvalid$$/\1bs_tvalid_renamed/' -e 's/^      LAYER M9 ;$$/      LAYER M8 ;/' \
	  $(HANDOFF_DIR)/jdec.lef > $(HANDOFF_DIR)/fault.lef
	sed 's/pin("pix_tvalid")/pin("pix_tvalid_dropped")/' $(HANDOFF_DIR)/jdec_SS.lib > $(HANDOFF_DIR)/fault_SS.lib
	! $(HANDOFF_CHECK) $(HANDOFF_DIR)/jdec.v $(HANDOFF_DIR)/fault.lef $(HANDOFF_DIR)/jdec.pins $(HANDOFF_DIR)/fault_SS.lib \
	  > $(HANDOFF_DIR)/check_fault.log
	cat $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault.lef: port bs_tvalid missing' $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault_SS.lib: port pix_tvalid missing' $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault.lef: VDD on M8' $(HANDOFF_DIR)/check_fault.log
