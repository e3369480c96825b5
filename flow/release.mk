# ============================================================================
# release.mk: release 1.3, the 1.2 layout and a metal-only fix
# ============================================================================

# Release 1.3 is the released layout of 1.2 plus a fix in the metal layers
# of the top. The base is rebuilt from the sources of the 1.2 commit, taken
# from the branch's history, and must match the committed sums. The slice
# of the release is the base slice itself; the top is the fixed base.

BASE_COMMIT   := 2f0ce7483274c0e3ec0708a0fc24ed9b94a79f76
BASE_DIR      := $(BUILD)/base
BASE_TREE     := $(BASE_DIR)/tree
BASE_BUILD    := $(BASE_TREE)/build
BASE_SUMS     := release/1.2.sha256
RELEASE_SUMS  := release/1.3.sha256
RELEASE_DIR   := $(BUILD)/release
RELEASE_SLICE := $(RELEASE_DIR)/$(SLICE)
RELEASE_TOP   := $(RELEASE_DIR)/$(TOP)
RELEASE_FIX   := flow/fixes/rneq_top_cmd_refused.tcl
RELEASE_BIT   := 0

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

# The tree is unpacked again only when the commit changes, and its own make
# rebuilds only what its content stamps ask for.
$(BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ] || [ ! -d $(BASE_TREE) ]; then \
	  git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "the history lacks commit $(BASE_COMMIT) of release 1.2"; exit 1; }; \
	  rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE) && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) && \
	  echo "$(BASE_COMMIT)" > $@; \
	fi

BASE_FILES := $(BASE_BUILD)/$(SLICE)/6_final.def $(BASE_BUILD)/$(SLICE)/6_final.gds \
  $(BASE_BUILD)/$(TOP)/6_final.def $(BASE_BUILD)/$(TOP)/6_final.gds

# The sums file changes only when the base does, so that the fix is redone
# only then.
$(BASE_DIR)/sums.txt: $(BASE_DIR)/commit.txt $(BASE_SUMS) flow/layout_sums.py
	@echo "== release 1.2 base from $(BASE_COMMIT)"
	@$(MAKE) -s -C $(BASE_TREE) slice top PYTHON=$(PYTHON) > $(BASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(BASE_DIR)/build.log; exit 1; }
	@$(PYTHON) flow/layout_sums.py --check $(BASE_SUMS) --out $@.new \
	  $(SLICE).def=$(BASE_BUILD)/$(SLICE)/6_final.def $(TOP).def=$(BASE_BUILD)/$(TOP)/6_final.def \
	  $(SLICE).gds=$(BASE_BUILD)/$(SLICE)/6_final.gds $(TOP).gds=$(BASE_BUILD)/$(TOP)/6_final.gds
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

.PHONY: base
base: $(BASE_DIR)/sums.txt

# ----------------------------------------------------------------------------
# Fix of the top
# ----------------------------------------------------------------------------

FIX_TOP_INPUTS := flow/metal_fix.tcl flow/revision_flip.py flow/fix_report.py $(RELEASE_FIX) $(HOOK_DIR)/fix/checks.tcl \
  flow/fixes/tap_nets.py flow/fixes/rneq_top_cmd_refused.nets $(FLOW_COMMON)

# $(call release_stage,SCRIPT,LOG,WORDS): a stage in the release's top folder
release_stage = $(call stage,$(TOP),$(1),$(2),BUILD_DIR=$(abspath $(RELEASE_TOP)) \
  MACRO_LEFS="$(abspath $(RELEASE_SLICE)/$(SLICE).lef)" \
  MACRO_LIBS="$(abspath $(RELEASE_SLICE)/$(SLICE)_ss.lib)" \
  MACRO_LIBS_FAST="$(abspath $(RELEASE_SLICE)/$(SLICE)_ff.lib)" $(3))

$(RELEASE_SLICE)/6_final.def: $(BASE_DIR)/sums.txt
	@mkdir -p $(RELEASE_DIR)
	@ln -sfn ../base/tree/build/$(SLICE) $(RELEASE_SLICE)

# The tapped nets must carry the functions that the fix assumes.
$(RELEASE_TOP)/fix/nets.txt: $(RELEASE_SLICE)/6_final.def flow/fixes/tap_nets.py flow/fixes/rneq_top_cmd_refused.nets
	@mkdir -p $(@D)
	@echo "== $(TOP) functions of the tapped nets"
	@$(PYTHON) flow/fixes/tap_nets.py --netlist $(BASE_BUILD)/$(TOP)/8_final.v --top $(TOP) \
	  --liberty $(KIT_LIBS) @flow/fixes/rneq_top_cmd_refused.nets > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	@mv $@.log $@

$(RELEASE_TOP)/fix/route/8_fix.def: $(RELEASE_TOP)/fix/nets.txt $(FIX_TOP_INPUTS)
	@mkdir -p $(@D)
	$(call release_stage,flow/metal_fix.tcl,$(@D)/metal_fix.log,FIX_DIR=$(abspath $(@D)) \
	  FIX_START=$(abspath $(BASE_BUILD)/$(TOP)/8_final.odb) FIX_EDIT=$(abspath $(RELEASE_FIX)))

$(RELEASE_TOP)/fix/edited.def: $(RELEASE_TOP)/fix/route/8_fix.def
	@$(PYTHON) flow/revision_flip.py --def $< --bit $(RELEASE_BIT) --out $@ \
	  --nets $(@D)/revision_nets.txt $(addprefix --lef ,$(KIT_LEFS)) > $(@D)/revision_flip.log 2>&1 \
	  || { cat $(@D)/revision_flip.log; exit 1; }

# The checked database of the fix stands as the ECO stage of the release,
# so the final stage, the GDS and the views follow as for any layout.
$(RELEASE_TOP)/7_eco.odb: $(RELEASE_TOP)/fix/edited.def $(FIX_TOP_INPUTS)
	@cat $(RELEASE_TOP)/fix/route/fixed_nets.txt $(RELEASE_TOP)/fix/revision_nets.txt \
	  > $(RELEASE_TOP)/fix/checked_nets.txt
	$(call release_stage,flow/metal_fix.tcl,$(RELEASE_TOP)/fix/metal_fix.log,FIX_DIR=$(abspath $(RELEASE_TOP)/fix) \
	  FIX_DEF=$(abspath $<) FIX_NETS=$(abspath $(RELEASE_TOP)/fix/checked_nets.txt))
	@$(PYTHON) flow/fix_report.py --base $(BASE_BUILD)/$(TOP)/6_final.def --fixed $(RELEASE_TOP)/fix/8_fix.def \
	  --fix-top $(lastword $(subst -, ,$(shell echo 'source flow/$(TOP).cfg.tcl; puts $$fix_layers' | tclsh))) \
	  --out $(RELEASE_TOP)/fix/fix_report.txt > /dev/null || { cat $(RELEASE_TOP)/fix/fix_report.txt; exit 1; }
	@grep -E '^(mask|nets|wire|spares|NOTE)' $(RELEASE_TOP)/fix/fix_report.txt
	@mkdir -p $(RELEASE_TOP)/reports
	@cp $(RELEASE_TOP)/fix/8_fix.odb $@

$(RELEASE_TOP)/8_final.odb: $(RELEASE_TOP)/7_eco.odb flow/final.tcl
	$(call release_stage,flow/final.tcl,$(RELEASE_TOP)/final.log,)
$(RELEASE_TOP)/8_final.def $(RELEASE_TOP)/8_final.v $(RELEASE_TOP)/8_final.spef: $(RELEASE_TOP)/8_final.odb ;

$(RELEASE_TOP)/8_final.gds: $(RELEASE_TOP)/8_final.def flow/gds_merge.py
	@echo "== $(TOP) gds of the fixed layout"
	@klayout -zz -rd design=$(TOP) -rd def_file=$(abspath $<) -rd tech_file=$(KIT_LYT) \
	  -rd lef_files="$(KIT_TECH_LEF) $(KIT_LEFS) $(abspath $(RELEASE_SLICE)/$(SLICE).lef)" \
	  -rd gds_files="$(KIT_GDS) $(abspath $(RELEASE_SLICE)/6_final.gds)" -rd allow_empty="$(KIT_SRAM)" \
	  -rd out_file=$(abspath $@) -r flow/gds_merge.py > $(RELEASE_TOP)/gds.log 2>&1 \
	  || { tail -20 $(RELEASE_TOP)/gds.log; exit 1; }
	@tail -1 $(RELEASE_TOP)/gds.log

$(RELEASE_TOP)/6_final.def: $(RELEASE_TOP)/8_final.def
	cp $< $@
$(RELEASE_TOP)/6_final.gds: $(RELEASE_TOP)/8_final.gds
	cp $< $@
# The netlist that the fixed layout is proved against: a synthesis of the
# present RTL with the base slice's views.
$(RELEASE_TOP)/synth/$(TOP).v: $(RELEASE_SLICE)/6_final.def $($(TOP)_RTL) $($(TOP)_SDC) $(SYNTH_INPUTS) flow/kit.tcl
	@echo "== $(TOP) synthesis of the present RTL"
	@rm -rf $(@D) && mkdir -p $(@D)
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(@D)) SYNTH_SDC=$($(TOP)_SDC) \
	  SYNTH_RTL=rtl/$(TOP).sv SYNTH_LIBRARY_DIR=rtl SYNTH_BLACKBOXES="$($(TOP)_BLACKBOXES)" \
	  SYNTH_PARAMETERS="$(if $(WARMUP_STEPS),WARMUP_STEPS=$(WARMUP_STEPS))" \
	  SYNTH_MACRO_LIBS="$(RELEASE_SLICE)/$(SLICE)_ss.lib" SYNTH_MACRO_LEFS="$(RELEASE_SLICE)/$(SLICE).lef" \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(call run_synth,$(@D)/synth.log) || { tail -20 $(@D)/synth.log; exit 1; }
$(RELEASE_TOP)/1_synth.v: $(RELEASE_TOP)/synth/$(TOP).v
	cp $< $@

# Placement, chains and spares are those of the base.
$(RELEASE_TOP)/5_place.def $(RELEASE_TOP)/scan_chains.txt $(RELEASE_TOP)/5_3_stitch.v: $(RELEASE_SLICE)/6_final.def
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(BASE_BUILD)/$(TOP)/$(@F)) $@

$(RELEASE_TOP)/$(TOP)_ss.lib: $(RELEASE_TOP)/8_final.odb flow/views.tcl
	@grep -v -F $(VIEW_FILTER) $($(TOP)_SDC) > $(RELEASE_TOP)/views.sdc
	$(call release_stage,flow/views.tcl,$(RELEASE_TOP)/views_FF.log,VIEW_CORNER=FF \
	  VIEW_SDC=$(abspath $(RELEASE_TOP)/views.sdc) MACRO_VIEWS="$(abspath $(RELEASE_SLICE)/$(SLICE)_ff.lib)")
	$(call release_stage,flow/views.tcl,$(RELEASE_TOP)/views_TT.log,VIEW_CORNER=TT \
	  VIEW_SDC=$(abspath $(RELEASE_TOP)/views.sdc) MACRO_VIEWS="$(abspath $(RELEASE_SLICE)/$(SLICE)_tt.lib)")
	$(call release_stage,flow/views.tcl,$(RELEASE_TOP)/views_SS.log,VIEW_CORNER=SS \
	  VIEW_SDC=$(abspath $(RELEASE_TOP)/views.sdc) MACRO_VIEWS="$(abspath $(RELEASE_SLICE)/$(SLICE)_ss.lib)")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: release release-sums
release: $(RELEASE_TOP)/6_final.def $(RELEASE_TOP)/6_final.gds $(RELEASE_TOP)/1_synth.v \
  $(RELEASE_TOP)/$(TOP)_ss.lib $(RELEASE_TOP)/5_place.def $(RELEASE_TOP)/scan_chains.txt \
  $(RELEASE_TOP)/5_3_stitch.v

# The sums of the release's layouts, compared with the committed ones
release-sums: release
	@$(PYTHON) flow/layout_sums.py --check $(RELEASE_SUMS) --out $(RELEASE_DIR)/sums.txt \
	  $(SLICE).def=$(RELEASE_SLICE)/6_final.def $(TOP).def=$(RELEASE_TOP)/6_final.def \
	  $(SLICE).gds=$(RELEASE_SLICE)/6_final.gds $(TOP).gds=$(RELEASE_TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Clock leaf of the new register, before and after the fix
# ----------------------------------------------------------------------------

RELEASE_LEAF := clknet_leaf_31__05136_

.PHONY: leaf-report
leaf-report: release
	@mkdir -p $(RELEASE_DIR)/leaf
	@for layout in base release; do for corner in SS FF; do \
	  if [ $$layout = base ]; then dir=$(BASE_BUILD)/$(TOP); else dir=$(RELEASE_TOP); fi; \
	  view=$(abspath $(RELEASE_SLICE))/$(SLICE)_$$(echo $$corner | tr A-Z a-z).lib; \
	  LEVEL=$(TOP) BUILD_DIR=$(abspath $$dir) SDC_FILE=$(abspath $($(TOP)_SDC)) MACRO_VIEWS=$$view \
	    LEAF_CORNER=$$corner LEAF_NET=$(RELEASE_LEAF) \
	    LEAF_REPORT=$(abspath $(RELEASE_DIR))/leaf/$${layout}_$$corner.txt \
	    $(call run_pnr,flow/leaf_report.tcl,$(RELEASE_DIR)/leaf/$${layout}_$$corner.log) \
	    || { tail -20 $(RELEASE_DIR)/leaf/$${layout}_$$corner.log; exit 1; }; \
	  grep -E '^leaf|Total capacitance' $(RELEASE_DIR)/leaf/$${layout}_$$corner.txt | sed "s/^/$$layout: /"; \
	done; done
