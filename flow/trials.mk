# ============================================================================
# trials.mk: trials of a clock plan through global routing
# ============================================================================

# A trial builds the top's clock tree and global routes from the present
# placement with the settings of flow/trials/NAME.tcl, in a folder of its
# own. Trials stop at global routing, after its repair.
TRIAL_DIR := $(BUILD)/trials

# The placement and the slice views are those of the present build unless
# a trial names others; they must stand, and a trial does not remake them
# when a flow script changes.
TRIAL_PLACEMENT ?= $(BUILD)/$(TOP)/5_3_stitch.odb
TRIAL_SLICE     ?= $(BUILD)/$(SLICE)

# $(call trial_stage,SCRIPT,LOG,NAME,WORDS)
trial_stage = $(call stage,$(TOP),$(1),$(2),BUILD_DIR=$(abspath $(TRIAL_DIR)/$(3)/$(TOP)) \
  PLAN_SETTINGS=$(abspath flow/trials/$(3).tcl) MACRO_LEFS="$(abspath $(TRIAL_SLICE)/$(SLICE).lef)" \
  MACRO_LIBS="$(abspath $(TRIAL_SLICE)/$(SLICE)_ss.lib)" MACRO_LIBS_FAST="$(abspath $(TRIAL_SLICE)/$(SLICE)_ff.lib)" $(4))

$(TRIAL_DIR)/%/$(TOP)/6_cts.odb: flow/trials/%.tcl flow/cts.tcl flow/scan_reorder.tcl flow/scenes.tcl $(FLOW_COMMON)
	@for file in $(TRIAL_PLACEMENT) $(TRIAL_SLICE)/$(SLICE)_ss.lib $(TRIAL_SLICE)/$(SLICE)_ff.lib; do \
	  test -f $$file || { echo "missing $$file: build the present placement first"; exit 1; }; done
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(TRIAL_PLACEMENT)) $(@D)/5_3_stitch.odb
	@echo "$(abspath $(TRIAL_PLACEMENT)) $(abspath $(TRIAL_SLICE))" > $(@D)/inputs.txt
	$(call trial_stage,flow/cts.tcl,$(@D)/cts.log,$*,CTS_INPUT=5_3_stitch)

$(TRIAL_DIR)/%/$(TOP)/7_global.odb: $(TRIAL_DIR)/%/$(TOP)/6_cts.odb flow/route.tcl
	$(call trial_stage,flow/route.tcl,$(@D)/route.log,$*,ROUTE_STOP=global)

.PRECIOUS: $(TRIAL_DIR)/%/$(TOP)/6_cts.odb $(TRIAL_DIR)/%/$(TOP)/7_global.odb

# Release 1.3 read the same way: its own clock-tree database and slice
# views, through the same route stage
RELEASE_1_3_TRIAL := $(TRIAL_DIR)/r13/$(TOP)
$(RELEASE_1_3_TRIAL)/7_global.odb: flow/route.tcl
	@test -f $(RELEASE_1_3_BASE)/$(TOP)/6_cts.odb || { echo "run make release-1.3 first"; exit 1; }
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(RELEASE_1_3_BASE)/$(TOP)/6_cts.odb) $(@D)/6_cts.odb
	$(call stage,$(TOP),flow/route.tcl,$(@D)/route.log,BUILD_DIR=$(abspath $(@D)) ROUTE_STOP=global \
	  MACRO_LEFS="$(abspath $(RELEASE_1_3_BASE)/$(SLICE)/$(SLICE).lef)" \
	  MACRO_LIBS="$(abspath $(RELEASE_1_3_BASE)/$(SLICE)/$(SLICE)_ss.lib)" \
	  MACRO_LIBS_FAST="$(abspath $(RELEASE_1_3_BASE)/$(SLICE)/$(SLICE)_ff.lib)")

# Overflow after the repair, over the die and in the west region, where the
# input registers and most hold cells stand
TRIAL_WEST_EDGE := 46.08

# Timing at both stages and the overflow of global routing
trial-%: $(TRIAL_DIR)/%/$(TOP)/7_global.odb
	@grep -h -E '^(cts_summary|route_global|route_repaired): ' $(TRIAL_DIR)/$*/$(TOP)/cts.log $(TRIAL_DIR)/$*/$(TOP)/route.log
	@grep -h 'GRT-9010' $(TRIAL_DIR)/$*/$(TOP)/route.log
	@$(PYTHON) scripts/congestion_region.py --report $(TRIAL_DIR)/$*/$(TOP)/reports/route_congestion_repaired.rpt \
	  --west $(TRIAL_WEST_EDGE)
