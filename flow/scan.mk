# ============================================================================
# scan.mk: scan chain stitching, shift simulation and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Stitching by placement
# ----------------------------------------------------------------------------

# The top shares its flops out against the slice chain lengths, so it reads
# the report of the slice that it holds.
$(SLICE)_STITCH_INPUTS :=
$(TOP)_STITCH_INPUTS   := $(SLICE_LAYOUT)/scan_chains.txt
SLICE_CHAIN_REPORT     := SLICE_CHAINS=$(abspath $(SLICE_LAYOUT)/scan_chains.txt)

define stitch_rules
$$($(1)_DIR)/stitch.sha: FORCE
	$$(call stamp,flow/scan_stitch.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS))
$$($(1)_DIR)/5_3_stitch.odb: $$($(1)_DIR)/stitch.sha $$($(1)_DIR)/5_place.odb $$($(1)_STITCH_INPUTS)
	$$(call stage,$(1),flow/scan_stitch.tcl,$$($(1)_DIR)/stitch.log,$$(SLICE_CHAIN_REPORT))
$$($(1)_DIR)/5_3_stitch.v $$($(1)_DIR)/5_3_stitch.def $$($(1)_DIR)/scan_chains.txt: $$($(1)_DIR)/5_3_stitch.odb ;

.PHONY: stitch-$(1)
stitch-$(1): $$($(1)_DIR)/5_3_stitch.odb
endef

$(foreach level,$(LEVELS),$(eval $(call stitch_rules,$(level))))

.PHONY: scan-stitch
scan-stitch: stitch-$(SLICE) stitch-$(TOP)

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# The final netlists are tested by the script, not listed here, so that a
# changed stage stamp does not start the router.
SCAN_SHIFT_INPUTS := tests/scan_shift.sh tests/scan_shift_tb.sv sim/fakeram_256x64.v
SCAN_BROKEN_CHAIN := 7

.PHONY: scan-shift-check scan-shift-broken
scan-shift-check: $(SCAN_SHIFT_INPUTS)
	@echo "== scan shift through all chains"
	@SCAN_BUILD=$(LAYOUT) SCAN_WORK=$(BUILD)/scan_shift bash tests/scan_shift.sh

# The check must fail on a netlist copy with one chain cut, by its verdict
# (exit 1) and on that chain alone. The counts stay off the last line, which
# readers of the run take for the result.
scan-shift-broken: $(SCAN_SHIFT_INPUTS)
	@echo "== scan shift with chain $(SCAN_BROKEN_CHAIN) cut"
	@SCAN_BUILD=$(LAYOUT) SCAN_WORK=$(BUILD)/scan_shift_broken SCAN_BREAK=$(SCAN_BROKEN_CHAIN) \
	  bash tests/scan_shift.sh > $(BUILD)/scan_shift_broken.log 2>&1; status=$$?; \
	  failing=$$(grep -cE '^chain +[0-9]+ .* FAIL' $(BUILD)/scan_shift_broken.log); \
	  if [ $$status -eq 1 ] && [ "$$failing" = 1 ] && \
	     grep -qE '^chain +$(SCAN_BROKEN_CHAIN) .* FAIL' $(BUILD)/scan_shift_broken.log; then \
	    echo "cut chain $(SCAN_BROKEN_CHAIN) fails alone, as it must"; \
	  else tail -5 $(BUILD)/scan_shift_broken.log; \
	    echo "shift check gave $$status with $$failing failing chains on the cut netlist"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence of the stitched slice
# ----------------------------------------------------------------------------

# As ci-equivalence, on the stitched netlist. scan_en is held at 0, and the
# scan outputs leave both sides.
SCAN_EQUIV_DIR := $(BUILD)/$(SLICE)/scan_equiv

.PHONY: scan-equivalence
scan-equivalence: $(BUILD)/$(SLICE)/5_3_stitch.v $(EQUIV_INPUTS)
	@echo "== $(SLICE) equivalence after stitching"
	@rm -rf $(SCAN_EQUIV_DIR) && mkdir -p $(SCAN_EQUIV_DIR)/in
	@$(call run_reference,$(SLICE),$(KIT_LIBS),scan_out,$(SCAN_EQUIV_DIR)/in/ref.v,rtl/$(SLICE).sv,rtl,$(SCAN_EQUIV_DIR)/reference.log) \
	  || { tail -20 $(SCAN_EQUIV_DIR)/reference.log; exit 1; }
	@$(PYTHON) tools/strip_ports.py $(BUILD)/$(SLICE)/5_3_stitch.v $(SCAN_EQUIV_DIR)/in/net.v $(SLICE) scan_out
	@cp -r $(BUILD)/$(SLICE)/synth/stages $(SCAN_EQUIV_DIR)/in/stages
	@$(call write_equiv_job,$(SCAN_EQUIV_DIR),$(SLICE),$(KIT_LIBS),clk)
	@$(call run_equiv,$(SCAN_EQUIV_DIR),$(abspath $(SCAN_EQUIV_DIR))/equiv.log) \
	  || { tail -20 $(SCAN_EQUIV_DIR)/equiv.log; exit 1; }
	@tail -1 $(SCAN_EQUIV_DIR)/equiv.log
