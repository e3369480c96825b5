# ============================================================================
# fix.mk: frozen checks of metal-only fixes
# ============================================================================

# The top's fix of release 1.3 (flow/release.mk) must pass the frozen check
# against the release 1.2 layout, and a copy of it where one spare cell
# also moved must fail on the base layers. The slice keeps the rehearsal of
# release 1.2: a spare inverter pair into a scan input, on a copy.

FIX_BUILD          := $(BUILD)/fix
FIX_EDIT_$(SLICE)  := flow/fixes/rneq_slice_inverter_pair.tcl
FIX_MOVED_$(SLICE) := spare_g01_buf_0
FIX_MOVED_$(TOP)   := spare_g01_buf_0
FIX_DEF_$(SLICE)   := $(FIX_BUILD)/$(SLICE)/8_fix.def
FIX_DEF_$(TOP)     := $(RELEASE_TOP)/fix/8_fix.def
FIX_VAR_$(SLICE)   := fix/$(SLICE)
FIX_VAR_$(TOP)     := release/$(TOP)/fix

# $(call fix_route,FOLDER,MOVED_CELL): the slice's change, routed by the router
fix_route = $(call stage,$(SLICE),flow/metal_fix.tcl,$(1)/metal_fix.log,FIX_DIR=$(abspath $(1)) \
  FIX_START=$(abspath $(RELEASE_SLICE)/8_final.odb) FIX_EDIT=$(abspath $(FIX_EDIT_$(SLICE))) \
  FIX_MOVE_CELL=$(2))

FIX_INPUTS := flow/metal_fix.tcl $(HOOK_DIR)/fix/checks.tcl $(FIX_EDIT_$(SLICE)) $(FLOW_COMMON)

$(FIX_BUILD)/$(SLICE)/8_fix.def: $(RELEASE_SLICE)/6_final.def $(FIX_INPUTS)
	@mkdir -p $(@D)
	$(call fix_route,$(@D),)
$(FIX_BUILD)/moved/$(SLICE)/8_fix.def: $(RELEASE_SLICE)/6_final.def $(FIX_INPUTS)
	@mkdir -p $(@D)
	$(call fix_route,$(@D),$(FIX_MOVED_$(SLICE)))

# The top's copy takes the checked DEF of the release fix and moves a cell.
$(FIX_BUILD)/moved/$(TOP)/8_fix.def: $(RELEASE_TOP)/7_eco.odb $(FIX_INPUTS)
	@mkdir -p $(@D)
	$(call release_stage,flow/metal_fix.tcl,$(@D)/metal_fix.log,FIX_DIR=$(abspath $(@D)) \
	  FIX_DEF=$(abspath $(RELEASE_TOP)/fix/edited.def) \
	  FIX_NETS=$(abspath $(RELEASE_TOP)/fix/checked_nets.txt) FIX_MOVE_CELL=$(FIX_MOVED_$(TOP)))

define fix_rules
.PHONY: metal-fix-$(1)
metal-fix-$(1): $$(FIX_DEF_$(1)) $(FIX_BUILD)/moved/$(1)/8_fix.def
	@echo "== $(1) frozen check of the fix"
	@mkdir -p $(FIX_BUILD)/$(1)
	@signoff run signoff/$(1)_fix.toml --only frozen --out $(FIX_BUILD)/$(1)/signoff -v \
	  > $(FIX_BUILD)/$(1)/frozen.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|ERROR) |^ +(pass|fail|error) |^figures' $(FIX_BUILD)/$(1)/frozen.log; \
	  [ $$$$status -eq 0 ] && grep -q '^PASS  frozen' $(FIX_BUILD)/$(1)/frozen.log
	@echo "== $(1) frozen check of the copy with a moved cell"
	@signoff run signoff/$(1)_fix.toml --only frozen --out $(FIX_BUILD)/moved/$(1)/signoff -v \
	  -D fix=fix/moved/$(1) > $(FIX_BUILD)/moved/$(1)/frozen.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR) |^ +(fail|error) ' $(FIX_BUILD)/moved/$(1)/frozen.log; \
	  if grep -q '^FAIL  frozen' $(FIX_BUILD)/moved/$(1)/frozen.log \
	     && grep -q '^ *fail base_layers' $(FIX_BUILD)/moved/$(1)/frozen.log; then \
	    echo "moved cell rejected, as it must be"; \
	  else echo "the frozen check did not reject the moved cell"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call fix_rules,$(level))))

.PHONY: metal-fix
metal-fix: metal-fix-$(SLICE) metal-fix-$(TOP)
