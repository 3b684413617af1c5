# Hand-off views of the routed block in build/handoff, and their check.
# Included by the top Makefile from the project's root, after the flow.

HANDOFF_DIR := build/handoff
HANDOFF_LAYOUT := $(FLOW_DIR)
HANDOFF_CORNERS := SS TT FF

# Sign-off extracts once, with the kit's one set of RC rules, and times SS,
# TT and FF on that one file; so does the flow, and so one file is handed off.
HANDOFF_SPEF := $(HANDOFF_DIR)/jdec_SS_TT_FF.spef

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,jdec.gds jdec.lef jdec.pins jdec.v jdec_func.sdc jdec_func_1ghz.sdc jdec_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),jdec_$(corner).lib)) $(HANDOFF_SPEF)
HANDOFF_SETUP := $(FLOW_DIR)/macros.lib.list
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)

# One session, its log kept; a failed one shows the end of it.
define run_handoff
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SETUP=$(HANDOFF_SETUP) $(1) \
	  $(HANDOFF_PNR) $(2) > $(HANDOFF_DIR)/$(3).log 2>&1 || (tail -30 $(HANDOFF_DIR)/$(3).log; exit 1)
endef

.PHONY: handoff handoff-compare check-handoff check-handoff-fault

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/model_compare.rst
	$(HANDOFF_CHECK_VIEWS)

$(HANDOFF_DIR)/.folder:
	mkdir -p $(HANDOFF_DIR)
	touch $@

# copies of the flow's layout, netlist and parasitics
$(HANDOFF_DIR)/jdec.gds: $(HANDOFF_LAYOUT)/final.gds | $(HANDOFF_DIR)/.folder
	cp $< $@

$(HANDOFF_DIR)/jdec.v: $(HANDOFF_LAYOUT)/final.odb | $(HANDOFF_DIR)/.folder
	cp $(HANDOFF_LAYOUT)/final.v $@

$(HANDOFF_SPEF): $(HANDOFF_LAYOUT)/final.odb | $(HANDOFF_DIR)/.folder
	cp $(HANDOFF_LAYOUT)/final.spef $@

$(eval $(call stamp_rule,handoff_abstract,flow/handoff_abstract.tcl flow/handoff_setup.tcl))
$(HANDOFF_DIR)/jdec.lef $(HANDOFF_DIR)/jdec.pins &: $(HANDOFF_LAYOUT)/final.odb $(call stamp,handoff_abstract) $(HANDOFF_SETUP) \
  | $(HANDOFF_DIR)/.folder
	$(call run_handoff,,flow/handoff_abstract.tcl,abstract)

$(eval $(call stamp_rule,handoff_sdc,flow/handoff_sdc.tcl flow/handoff_setup.tcl $(CONSTRAINTS)))
$(HANDOFF_DIR)/jdec_func.sdc $(HANDOFF_DIR)/jdec_func_1ghz.sdc $(HANDOFF_DIR)/jdec_shift.sdc &: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_SPEF) \
  $(call stamp,handoff_sdc) $(HANDOFF_SETUP) | $(HANDOFF_DIR)/.folder
	$(call run_handoff,,flow/handoff_sdc.tcl,sdc)

# The timing views' constraints: function without the input drivers.
$(eval $(call stamp_rule,handoff_constraints,$(CONSTRAINTS)))
$(HANDOFF_DIR)/model_func.sdc: $(call stamp,handoff_constraints) | $(HANDOFF_DIR)/.folder
	sed '/^set_driving_cell/d' constraints/jdec_func.sdc > $@
	! grep -n set_driving_cell $@ $(filter %.tcl,$(CONSTRAINTS))

# Each corner in a session of its own, with only its libraries loaded. The
# views hold arcs, which no period changes; they are written, and compared
# with the routed block, at the 1 GHz grade's period.
HANDOFF_PERIOD := CORE_PERIOD_PS=1000
$(eval $(call stamp_rule,handoff_model,flow/handoff_model.tcl flow/handoff_setup.tcl))
$(HANDOFF_DIR)/jdec_%.lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_SPEF) $(HANDOFF_DIR)/model_func.sdc \
  $(call stamp,handoff_model) $(HANDOFF_SETUP)
	$(call run_handoff,$(HANDOFF_PERIOD) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/model_func.sdc,flow/handoff_model.tcl,model_$*)

# The models' setup and clock-to-output at the worst port of each interface
# against the routed netlist's timing at the same corner, with the
# constraints' OCV derates and without them, each corner in a session of its
# own with the models' constraints.
handoff-compare: $(HANDOFF_DIR)/model_compare.rst

$(eval $(call stamp_rule,handoff_compare,flow/handoff_compare.tcl flow/handoff_setup.tcl))
$(HANDOFF_DIR)/compare_%.rpt: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_SPEF) $(HANDOFF_DIR)/model_func.sdc \
  $(call stamp,handoff_compare) $(HANDOFF_SETUP)
	$(call run_handoff,$(HANDOFF_PERIOD) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/model_func.sdc,flow/handoff_compare.tcl,compare_$*)

$(HANDOFF_DIR)/model_compare.rst: scripts/compare_models.py $(HANDOFF_DIR)/model_func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jdec_$(corner).lib $(HANDOFF_DIR)/compare_$(corner).rpt)
	python3 scripts/compare_models.py --sdc $(HANDOFF_DIR)/model_func.sdc --out $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/jdec_$(corner).lib \
	  $(HANDOFF_DIR)/compare_$(corner).rpt)

# Every view's pins against the netlist's ports: the abstract, the pin order
# with its interfaces, the timing views, the parasitics' ports, and the
# layout's SRAMs. The check targets read the views as they stand and rebuild
# nothing, so that they never start the flow.
HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/check_handoff.py jdec
HANDOFF_CHECK_VIEWS = $(HANDOFF_CHECK) $(HANDOFF_DIR)/jdec.v $(HANDOFF_DIR)/jdec.lef $(HANDOFF_DIR)/jdec.pins \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jdec_$(corner).lib) --spef $(HANDOFF_SPEF) \
  --gds $(HANDOFF_DIR)/jdec.gds

check-handoff:
	$(HANDOFF_CHECK_VIEWS)

# Bad copies of the views, each of which the check must report: an abstract
# with one pin renamed, its supplies moved to M8 and its M4 obstruction over
# the west pins; a pin order with a port in the wrong interface; a timing
# view without a pin; parasitics without a port; and a layout that lacks an
# SRAM. The model comparison must fail on that timing view, on a routed
# report without its required times, on one without its nominal sections, on
# one without the hold section of the AXI4 inputs, and on a timing view whose
# hold arcs are renamed.
HANDOFF_FAULT_GDS = import klayout.db as db; layout = db.Layout(); layout.read("$(HANDOFF_DIR)/jdec.gds"); \
  next(instance for instance in layout.top_cell().each_inst() if instance.cell.name.startswith("fakeram")).delete(); \
  layout.write("$(HANDOFF_DIR)/fault.gds")

check-handoff-fault:
	sed -e 's/^\(  \(PIN\|END\) \)bs_tvalid$$/\1bs_tvalid_renamed/' -e 's/^      LAYER M9 ;$$/      LAYER M8 ;/' \
	  -e '/^    LAYER M4 ;$$/{n;s/^      RECT [0-9.]* /      RECT 0.000 /}' \
	  $(HANDOFF_DIR)/jdec.lef > $(HANDOFF_DIR)/fault.lef
	sed 's/^\(pix_tvalid .*\) pix$$/\1 reg/' $(HANDOFF_DIR)/jdec.pins > $(HANDOFF_DIR)/fault.pins
	sed 's/pin("pix_tvalid")/pin("pix_tvalid_dropped")/' $(HANDOFF_DIR)/jdec_TT.lib > $(HANDOFF_DIR)/fault_TT.lib
	awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(HANDOFF_SPEF) | sed 's/^reg_ack O$$/reg_ack_dropped O/' \
	  > $(HANDOFF_DIR)/fault.spef
	$(HANDOFF_PYTHON) -c '$(HANDOFF_FAULT_GDS)'
	! $(HANDOFF_CHECK) $(HANDOFF_DIR)/jdec.v $(HANDOFF_DIR)/fault.lef $(HANDOFF_DIR)/fault.pins \
	  $(HANDOFF_DIR)/fault_TT.lib --spef $(HANDOFF_DIR)/fault.spef --gds $(HANDOFF_DIR)/fault.gds \
	  > $(HANDOFF_DIR)/check_fault.log
	cat $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault.lef: port bs_tvalid missing' $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault.lef: VDD on M8' $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault.lef: [0-9]* pins on M4 lie under an obstruction' $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault.pins: pix_tvalid in interface reg' $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault_TT.lib: port pix_tvalid missing' $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault.spef: port reg_ack missing' $(HANDOFF_DIR)/check_fault.log
	grep -q 'fault.gds: [0-9]* instances of fakeram' $(HANDOFF_DIR)/check_fault.log
	sed '/data required time$$/d' $(HANDOFF_DIR)/compare_TT.rpt > $(HANDOFF_DIR)/fault_compare_TT.rpt
	! python3 scripts/compare_models.py --sdc $(HANDOFF_DIR)/model_func.sdc --out $(HANDOFF_DIR)/fault_compare.rst \
	  --corner TT $(HANDOFF_DIR)/fault_TT.lib $(HANDOFF_DIR)/compare_TT.rpt > $(HANDOFF_DIR)/compare_fault.log 2>&1
	! python3 scripts/compare_models.py --sdc $(HANDOFF_DIR)/model_func.sdc --out $(HANDOFF_DIR)/fault_compare.rst \
	  --corner TT $(HANDOFF_DIR)/jdec_TT.lib $(HANDOFF_DIR)/fault_compare_TT.rpt >> $(HANDOFF_DIR)/compare_fault.log 2>&1
	sed '/^section nominal /,$$d' $(HANDOFF_DIR)/compare_TT.rpt > $(HANDOFF_DIR)/fault_nominal_TT.rpt
	! python3 scripts/compare_models.py --sdc $(HANDOFF_DIR)/model_func.sdc --out $(HANDOFF_DIR)/fault_compare.rst \
	  --corner TT $(HANDOFF_DIR)/jdec_TT.lib $(HANDOFF_DIR)/fault_nominal_TT.rpt >> $(HANDOFF_DIR)/compare_fault.log 2>&1
	sed '/^section hold m_axi input /,/^section hold m_axi output /{/^section hold m_axi output /!d}' \
	  $(HANDOFF_DIR)/compare_TT.rpt > $(HANDOFF_DIR)/fault_hold_TT.rpt
	! python3 scripts/compare_models.py --sdc $(HANDOFF_DIR)/model_func.sdc --out $(HANDOFF_DIR)/fault_compare.rst \
	  --corner TT $(HANDOFF_DIR)/jdec_TT.lib $(HANDOFF_DIR)/fault_hold_TT.rpt >> $(HANDOFF_DIR)/compare_fault.log 2>&1
	sed 's/timing_type : hold_rising;/timing_type : removal_rising;/' $(HANDOFF_DIR)/jdec_TT.lib \
	  > $(HANDOFF_DIR)/fault_hold_TT.lib
	! python3 scripts/compare_models.py --sdc $(HANDOFF_DIR)/model_func.sdc --out $(HANDOFF_DIR)/fault_compare.rst \
	  --corner TT $(HANDOFF_DIR)/fault_hold_TT.lib $(HANDOFF_DIR)/compare_TT.rpt >> $(HANDOFF_DIR)/compare_fault.log 2>&1
	cat $(HANDOFF_DIR)/compare_fault.log
	grep -q 'fault_TT.lib: port pix_tvalid missing' $(HANDOFF_DIR)/compare_fault.log
	grep -q "fault_compare_TT.rpt: m_axi input: no line 'data required time'" $(HANDOFF_DIR)/compare_fault.log
	grep -q 'fault_nominal_TT.rpt: no section for nominal m_axi input' $(HANDOFF_DIR)/compare_fault.log
	grep -q 'fault_hold_TT.rpt: no section for hold m_axi input' $(HANDOFF_DIR)/compare_fault.log
	grep -q 'fault_hold_TT.lib: [^ ]* has no hold arc from clk' $(HANDOFF_DIR)/compare_fault.log
