# ============================================================================
# fix.mk: rehearsal of a metal-only fix on both routed levels
# ============================================================================

# A copy of each routed level gets one change in the metal layers: the top
# flips revision bit 0 and the slice takes a spare inverter pair into a
# scan input. The sign-off frozen check must pass on each copy against the
# released layout, and fail on a second copy where one cell also moved.

FIX_BUILD          := $(BUILD)/fix
FIX_EDIT_$(SLICE)  := flow/fixes/rneq_slice_inverter_pair.tcl
FIX_MOVED_$(SLICE) := spare_g01_buf_0
FIX_MOVED_$(TOP)   := spare_g01_buf_0
FIX_BIT            := 0

# $(call fix_route,FOLDER,MOVED_CELL): the slice's change, routed by the router
fix_route = $(call stage,$(SLICE),flow/metal_fix.tcl,$(1)/metal_fix.log,FIX_DIR=$(abspath $(1)) \
  FIX_START=$(abspath $(BUILD)/$(SLICE)/8_final.odb) FIX_EDIT=$(abspath $(FIX_EDIT_$(SLICE))) \
  FIX_MOVE_CELL=$(2))

# $(call fix_edit,FOLDER) and $(call fix_drawn,FOLDER,MOVED_CELL): the top's
# change, a V1 via moved in the DEF, then checked
fix_edit = $(PYTHON) flow/revision_flip.py --def $(BUILD)/$(TOP)/6_final.def --bit $(FIX_BIT) \
  --out $(1)/edited.def --nets $(1)/edited_nets.txt $(addprefix --lef ,$(KIT_LEFS))
fix_drawn = $(call stage,$(TOP),flow/metal_fix.tcl,$(1)/metal_fix.log,FIX_DIR=$(abspath $(1)) \
  FIX_DEF=$(abspath $(1)/edited.def) FIX_NETS=$(abspath $(1)/edited_nets.txt) FIX_MOVE_CELL=$(2))

FIX_INPUTS := flow/metal_fix.tcl flow/revision_flip.py $(HOOK_DIR)/fix/checks.tcl $(FIX_EDIT_$(SLICE)) $(FLOW_COMMON)

$(FIX_BUILD)/$(SLICE)/8_fix.def: $($(SLICE)_DIR)/8_final.odb $(FIX_INPUTS)
	@mkdir -p $(@D)
	$(call fix_route,$(@D),)
$(FIX_BUILD)/moved/$(SLICE)/8_fix.def: $($(SLICE)_DIR)/8_final.odb $(FIX_INPUTS)
	@mkdir -p $(@D)
	$(call fix_route,$(@D),$(FIX_MOVED_$(SLICE)))
$(FIX_BUILD)/$(TOP)/8_fix.def: $($(TOP)_DIR)/6_final.def $(FIX_INPUTS)
	@mkdir -p $(@D)
	@$(call fix_edit,$(@D))
	$(call fix_drawn,$(@D),)
$(FIX_BUILD)/moved/$(TOP)/8_fix.def: $($(TOP)_DIR)/6_final.def $(FIX_INPUTS)
	@mkdir -p $(@D)
	@$(call fix_edit,$(@D))
	$(call fix_drawn,$(@D),$(FIX_MOVED_$(TOP)))

define fix_rules
.PHONY: metal-fix-$(1)
metal-fix-$(1): $(FIX_BUILD)/$(1)/8_fix.def $(FIX_BUILD)/moved/$(1)/8_fix.def $$($(1)_DIR)/6_final.def
	@echo "== $(1) frozen check on the fixed copy"
	@signoff run signoff/$(1)_fix.toml --only frozen --out $(FIX_BUILD)/$(1)/signoff -v \
	  > $(FIX_BUILD)/$(1)/frozen.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|ERROR) |^ +(pass|fail|error) |^figures' $(FIX_BUILD)/$(1)/frozen.log; \
	  [ $$$$status -eq 0 ] && grep -q '^PASS  frozen' $(FIX_BUILD)/$(1)/frozen.log
	@echo "== $(1) frozen check on the copy with a moved cell"
	@signoff run signoff/$(1)_fix.toml --only frozen --out $(FIX_BUILD)/moved/$(1)/signoff -v \
	  -D fix=fix/moved > $(FIX_BUILD)/moved/$(1)/frozen.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR) |^ +(fail|error) ' $(FIX_BUILD)/moved/$(1)/frozen.log; \
	  if grep -q '^FAIL  frozen' $(FIX_BUILD)/moved/$(1)/frozen.log \
	     && grep -q '^ *fail base_layers' $(FIX_BUILD)/moved/$(1)/frozen.log; then \
	    echo "moved cell rejected, as it must be"; \
	  else echo "the frozen check did not reject the moved cell"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call fix_rules,$(level))))

.PHONY: metal-fix
metal-fix: metal-fix-$(SLICE) metal-fix-$(TOP) metal-fix-revision

# The fixed top's netlist must read revision 3 at both places, so the
# final-netlist test fails on it by its two revision checks alone.
.PHONY: metal-fix-revision
metal-fix-revision: $(FIX_BUILD)/$(TOP)/8_fix.def tests/bist_final.sh tests/bist_final_tb.sv
	@echo "== revision reads on the fixed top netlist"
	@mkdir -p $(FIX_BUILD)/netlists/$(TOP) $(FIX_BUILD)/netlists/$(SLICE)
	@cp $(FIX_BUILD)/$(TOP)/8_fix.v $(FIX_BUILD)/netlists/$(TOP)/8_final.v
	@cp $(BUILD)/$(SLICE)/8_final.v $(FIX_BUILD)/netlists/$(SLICE)/8_final.v
	@BIST_BUILD=$(FIX_BUILD)/netlists BIST_WORK=$(FIX_BUILD)/bist bash tests/bist_final.sh \
	  > $(FIX_BUILD)/bist.log 2>&1; status=$$?; \
	  grep -E '^(TAP IDCODE|AHB CONFIG) ' $(FIX_BUILD)/bist.log; \
	  if [ $$status -eq 1 ] && grep -q '^8 passed, 2 failed$$' $(FIX_BUILD)/bist.log && \
	     grep -q '^TAP IDCODE .*FAIL  read 3a5c0001' $(FIX_BUILD)/bist.log && \
	     grep -q '^AHB CONFIG .*FAIL  read 00000035' $(FIX_BUILD)/bist.log; then \
	    echo "the fixed top reads revision 3, as it must"; \
	  else tail -5 $(FIX_BUILD)/bist.log; echo "the fixed top did not read revision 3"; exit 1; fi
