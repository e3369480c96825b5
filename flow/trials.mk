# ============================================================================
# trials.mk: trials of a clock plan through global routing
# ============================================================================

# A trial builds the top's clock tree and global routes from the present
# placement with the settings of flow/trials/NAME.tcl, in a folder of its
# own. Trials stop at global routing, after its repair.
TRIAL_DIR := $(BUILD)/trials

# $(call trial_stage,SCRIPT,LOG,NAME,WORDS)
trial_stage = $(call stage,$(TOP),$(1),$(2),BUILD_DIR=$(abspath $(TRIAL_DIR)/$(3)/$(TOP)) \
  PLAN_SETTINGS=$(abspath flow/trials/$(3).tcl) $(4))

# The placement and the slice views are those of the present build, which
# must stand; a trial does not remake them when a flow script changes.
$(TRIAL_DIR)/%/$(TOP)/6_cts.odb: flow/trials/%.tcl flow/cts.tcl flow/scenes.tcl $(FLOW_COMMON)
	@for file in $(BUILD)/$(TOP)/5_3_stitch.odb $(BUILD)/$(SLICE)/$(SLICE)_ss.lib $(BUILD)/$(SLICE)/$(SLICE)_ff.lib; do \
	  test -f $$file || { echo "missing $$file: build the present placement first"; exit 1; }; done
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(BUILD)/$(TOP)/5_3_stitch.odb) $(@D)/5_3_stitch.odb
	$(call trial_stage,flow/cts.tcl,$(@D)/cts.log,$*,CTS_INPUT=5_3_stitch)

$(TRIAL_DIR)/%/$(TOP)/7_global.odb: $(TRIAL_DIR)/%/$(TOP)/6_cts.odb flow/route.tcl
	$(call trial_stage,flow/route.tcl,$(@D)/route.log,$*,ROUTE_STOP=global)

.PRECIOUS: $(TRIAL_DIR)/%/$(TOP)/6_cts.odb $(TRIAL_DIR)/%/$(TOP)/7_global.odb

# Timing at both stages and the overflow of global routing
trial-%: $(TRIAL_DIR)/%/$(TOP)/7_global.odb
	@grep -h -E '^(cts_summary|route_global|route_repaired): ' $(TRIAL_DIR)/$*/$(TOP)/cts.log $(TRIAL_DIR)/$*/$(TOP)/route.log
	@grep -h -E 'overflow' $(TRIAL_DIR)/$*/$(TOP)/route.log | tail -3
