# ============================================================================
# Makefile: Lescar-RNEQ implementation flow
# ============================================================================

include tools/tools.mk

.DEFAULT_GOAL := place

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR     := $(CURDIR)/flow
SIGNOFF_SDC_DIR     ?= /opt/signoff
PYTHON              ?= python3

BUILD  := build

# The layouts that the checks after layout read. make signoff gives the
# release's folder, which holds the fixed top and the base slice.
LAYOUT ?= $(BUILD)
SLICE  := rneq_slice
TOP    := rneq_top
LEVELS := $(SLICE) $(TOP)
RTL    := $(sort $(wildcard rtl/*.sv))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and changes only when they do,
# so a fresh checkout with new file dates rebuilds nothing.
# $(call stamp,INPUTS,WORDS)
define stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@{ sha256sum $(1) | sed 's|  $(CURDIR)/|  |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(call stage,LEVEL,SCRIPT,LOG,WORDS)
define stage
	@echo "== $(1) $(notdir $(basename $(2)))"
	@LEVEL=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) SDC_FILE=$(abspath $($(1)_SDC)) \
	  NETLIST=$(abspath $(BUILD)/$(1)/synth/$(1).v) \
	  MACRO_LEFS="$(abspath $($(1)_MACRO_LEFS))" MACRO_LIBS="$(abspath $($(1)_MACRO_LIBS))" \
	  MACRO_LIBS_FAST="$(abspath $($(1)_MACRO_LIBS_FAST))" \
	  $(4) $(call run_pnr,$(2),$(3)) || { tail -20 $(3); exit 1; }
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

MODES := func shift capture mbist

$(SLICE)_SDC             := constraints/$(SLICE)_func.sdc
$(SLICE)_MACRO_LEFS      :=
$(SLICE)_MACRO_LIBS      :=
$(SLICE)_MACRO_LIBS_FAST :=
$(SLICE)_MACRO_GDS       :=
$(SLICE)_BLACKBOXES      :=
$(SLICE)_RTL             := $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/$(SLICE).json"))["files"])')

# The top sees the routed slice through its views, the slow one for setup
# and the fast one for hold. Release 1.5 keeps the slice of release 1.2,
# which the rebuild of release 1.3 lays out from its commit and checks
# against its sums; the slice of the present sources is laid out in
# $(BUILD)/$(SLICE) for trials (run R42).
SLICE_LAYOUT             ?= $(BUILD)/release_1.3/tree/build/base/tree/build/$(SLICE)
$(TOP)_SDC               := constraints/$(TOP)_func.sdc
$(TOP)_MACRO_LEFS        := $(SLICE_LAYOUT)/$(SLICE).lef
$(TOP)_MACRO_LIBS        := $(SLICE_LAYOUT)/$(SLICE)_ss.lib
$(TOP)_MACRO_LIBS_FAST   := $(SLICE_LAYOUT)/$(SLICE)_ff.lib
$(TOP)_MACRO_GDS         := $(SLICE_LAYOUT)/6_final.gds
$(TOP)_BLACKBOXES        := $(SLICE)
$(TOP)_RTL               := $(RTL)

# The views are timed without the driving cell at the ports, which a model
# would count into every arc.
VIEW_FILTER := -e 'set_driving_cell'

# The clock tree starts from the stitched chains once that stage exists.
CTS_INPUT := $(if $(wildcard flow/scan.mk),5_3_stitch,5_place)

FLOW_COMMON := flow/common.tcl flow/kit.tcl $(PNR_INPUTS)

# Every stage of a level reads the views of the blocks it holds, so their
# content joins each stage's stamp.
$(SLICE)_MACRO_VIEWS :=
$(TOP)_MACRO_VIEWS   := $($(TOP)_MACRO_LEFS) $($(TOP)_MACRO_LIBS) $($(TOP)_MACRO_LIBS_FAST)

define level_rules
$(1)_DIR := $(BUILD)/$(1)

# Synthesis
$$($(1)_DIR)/synth.sha: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) $$(SYNTH_INPUTS) flow/kit.tcl $$($(1)_MACRO_LIBS),$$(TOOL_VERSIONS) $$(WARMUP_STEPS))
$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/synth.sha $$($(1)_MACRO_LIBS)
	@echo "== $(1) synthesis"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@SYNTH_TOP=$(1) SYNTH_OUT=$$(abspath $$(@D)) SYNTH_SDC=$$($(1)_SDC) \
	  SYNTH_RTL=rtl/$(1).sv SYNTH_LIBRARY_DIR=rtl SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SYNTH_PARAMETERS="$$(if $$(WARMUP_STEPS),WARMUP_STEPS=$$(WARMUP_STEPS))" \
	  SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  SIGNOFF_SDC_DIR=$$(SIGNOFF_SDC_DIR) \
	  $$(call run_synth,$$(@D)/synth.log) || { tail -20 $$(@D)/synth.log; exit 1; }

# Floorplan, macros and taps
$$($(1)_DIR)/floorplan.sha: FORCE
	$$(call stamp,flow/floorplan.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS) $$($(1)_SDC),$$(TOOL_VERSIONS))
$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/floorplan.sha $$($(1)_DIR)/synth/$(1).v $$($(1)_MACRO_LEFS)
	$$(call stage,$(1),flow/floorplan.tcl,$$($(1)_DIR)/floorplan.log)

# Pins
$$($(1)_DIR)/pins.sha: FORCE
	$$(call stamp,flow/pins.tcl flow/$(1).cfg.tcl flow/$(1).pins $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS))
$$($(1)_DIR)/2_pins.odb: $$($(1)_DIR)/pins.sha $$($(1)_DIR)/1_floorplan.odb
	$$(call stage,$(1),flow/pins.tcl,$$($(1)_DIR)/pins.log)

# Power grid
$$($(1)_DIR)/pdn.sha: FORCE
	$$(call stamp,flow/pdn.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS))
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/pdn.sha $$($(1)_DIR)/2_pins.odb
	$$(call stage,$(1),flow/pdn.tcl,$$($(1)_DIR)/pdn.log)

# Scan flop swap
$$($(1)_DIR)/scan.sha: FORCE
	$$(call stamp,flow/scan_swap.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS))
$$($(1)_DIR)/4_scan.odb: $$($(1)_DIR)/scan.sha $$($(1)_DIR)/3_pdn.odb
	$$(call stage,$(1),flow/scan_swap.tcl,$$($(1)_DIR)/scan.log)

# Placement
$$($(1)_DIR)/place.sha: FORCE
	$$(call stamp,flow/place.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS) $$($(1)_SDC))
$$($(1)_DIR)/5_1_gpl.odb: $$($(1)_DIR)/place.sha $$($(1)_DIR)/4_scan.odb
	$$(call stage,$(1),flow/place.tcl,$$($(1)_DIR)/gpl.log,PLACE_PART=global)

# Spare-cell groups and revision pairs
$$($(1)_DIR)/spares.sha: FORCE
	$$(call stamp,flow/spares.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS))
$$($(1)_DIR)/5_2_spares.odb: $$($(1)_DIR)/spares.sha $$($(1)_DIR)/5_1_gpl.odb
	$$(call stage,$(1),flow/spares.tcl,$$($(1)_DIR)/spares.log)

$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/5_2_spares.odb
	$$(call stage,$(1),flow/place.tcl,$$($(1)_DIR)/place.log,PLACE_PART=detail)

# Clock tree, setup and hold repair in every mode
$$($(1)_DIR)/cts.sha: FORCE
	$$(call stamp,flow/cts.tcl flow/scan_reorder.tcl flow/scenes.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS) $$(foreach mode,$$(MODES),constraints/$(1)_$$(mode).sdc),$$(CTS_INPUT))
$$($(1)_DIR)/6_cts.odb: $$($(1)_DIR)/cts.sha $$($(1)_DIR)/$$(CTS_INPUT).odb $$($(1)_MACRO_LIBS_FAST)
	$$(call stage,$(1),flow/cts.tcl,$$($(1)_DIR)/cts.log,CTS_INPUT=$$(CTS_INPUT))

# Global and detailed route, fill
$$($(1)_DIR)/route.sha: FORCE
	$$(call stamp,flow/route.tcl flow/scenes.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS))
$$($(1)_DIR)/7_route.odb: $$($(1)_DIR)/route.sha $$($(1)_DIR)/6_cts.odb
	$$(call stage,$(1),flow/route.tcl,$$($(1)_DIR)/route.log)

# Repair left after routing, on extracted wires
$$($(1)_DIR)/eco.sha: FORCE
	$$(call stamp,flow/eco.tcl flow/scenes.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS))
$$($(1)_DIR)/7_eco.odb: $$($(1)_DIR)/eco.sha $$($(1)_DIR)/7_route.odb
	$$(call stage,$(1),flow/eco.tcl,$$($(1)_DIR)/eco.log)

# Removal of surplus hold cells, after the last hold repair
$$($(1)_DIR)/trim.sha: FORCE
	$$(call stamp,flow/hold_trim.tcl flow/scenes.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS))
$$($(1)_DIR)/7_trim.odb: $$($(1)_DIR)/trim.sha $$($(1)_DIR)/7_eco.odb
	$$(call stage,$(1),flow/hold_trim.tcl,$$($(1)_DIR)/trim.log)

# Extraction, final timing, DEF, netlist, SPEF and SDC
$$($(1)_DIR)/final.sha: FORCE
	$$(call stamp,flow/final.tcl flow/scenes.tcl flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS))
$$($(1)_DIR)/8_final.odb: $$($(1)_DIR)/final.sha $$($(1)_DIR)/7_trim.odb
	$$(call stage,$(1),flow/final.tcl,$$($(1)_DIR)/final.log)
$$($(1)_DIR)/8_final.def $$($(1)_DIR)/8_final.v $$($(1)_DIR)/8_final.spef $$($(1)_DIR)/8_final.sdc: $$($(1)_DIR)/8_final.odb ;

# GDS, merged by the open layout viewer
$$($(1)_DIR)/8_final.gds: $$($(1)_DIR)/8_final.def flow/gds_merge.py $$($(1)_MACRO_GDS) $$($(1)_MACRO_LEFS)
	@echo "== $(1) gds"
	@klayout -zz -rd design=$(1) -rd def_file=$$(abspath $$<) -rd tech_file=$$(KIT_LYT) \
	  -rd lef_files="$$(KIT_TECH_LEF) $$(KIT_LEFS) $$(abspath $$($(1)_MACRO_LEFS))" \
	  -rd gds_files="$$(KIT_GDS) $$(abspath $$($(1)_MACRO_GDS))" -rd allow_empty="$$(KIT_SRAM)" \
	  -rd out_file=$$(abspath $$@) -r flow/gds_merge.py > $$($(1)_DIR)/gds.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/gds.log; exit 1; }
	@tail -1 $$($(1)_DIR)/gds.log

# Files under the names of the sign-off configuration
$$($(1)_DIR)/6_final.def: $$($(1)_DIR)/8_final.def
	cp $$< $$@
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/8_final.gds
	cp $$< $$@
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/synth/$(1).v
	cp $$< $$@

# Abstract and timing views, one corner a session
$$($(1)_DIR)/views.sha: FORCE
	$$(call stamp,flow/views.tcl $$(FLOW_COMMON) $$($(1)_MACRO_VIEWS) $$($(1)_SDC),$$(VIEW_FILTER))
$$($(1)_DIR)/$(1)_ss.lib: $$($(1)_DIR)/views.sha $$($(1)_DIR)/8_final.odb $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LIBS_FAST)
	@grep -v -F $$(VIEW_FILTER) $$($(1)_SDC) > $$($(1)_DIR)/views.sdc
	$$(call view_stage,$(1),FF,$$($(1)_MACRO_LIBS_FAST))
	$$(call view_stage,$(1),TT,$$(subst _ss.lib,_tt.lib,$$($(1)_MACRO_LIBS)))
	$$(call view_stage,$(1),SS,$$($(1)_MACRO_LIBS))
$$($(1)_DIR)/$(1)_tt.lib $$($(1)_DIR)/$(1)_ff.lib $$($(1)_DIR)/$(1).lef: $$($(1)_DIR)/$(1)_ss.lib ;

.PHONY: synth-$(1) floorplan-$(1) pins-$(1) pdn-$(1) scan-$(1) gpl-$(1) spares-$(1) place-$(1)
.PHONY: cts-$(1) route-$(1) eco-$(1) trim-$(1) final-$(1) gds-$(1) views-$(1) signoff-files-$(1)
synth-$(1):     $$($(1)_DIR)/synth/$(1).v
floorplan-$(1): $$($(1)_DIR)/1_floorplan.odb
pins-$(1):      $$($(1)_DIR)/2_pins.odb
pdn-$(1):       $$($(1)_DIR)/3_pdn.odb
scan-$(1):      $$($(1)_DIR)/4_scan.odb
gpl-$(1):       $$($(1)_DIR)/5_1_gpl.odb
spares-$(1):    $$($(1)_DIR)/5_2_spares.odb
place-$(1):     $$($(1)_DIR)/5_place.odb
cts-$(1):       $$($(1)_DIR)/6_cts.odb
route-$(1):     $$($(1)_DIR)/7_route.odb
eco-$(1):       $$($(1)_DIR)/7_eco.odb
trim-$(1):      $$($(1)_DIR)/7_trim.odb
final-$(1):     $$($(1)_DIR)/8_final.odb
gds-$(1):       $$($(1)_DIR)/8_final.gds
views-$(1):     $$($(1)_DIR)/$(1)_ss.lib
signoff-files-$(1): $$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/1_synth.v
endef

# $(call view_stage,LEVEL,CORNER,MACRO_VIEWS)
view_stage = $(call stage,$(1),flow/views.tcl,$(BUILD)/$(1)/views_$(2).log,VIEW_CORNER=$(2) \
  VIEW_SDC=$(abspath $(BUILD)/$(1)/views.sdc) MACRO_VIEWS="$(abspath $(3))")

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

-include flow/scan.mk
-include flow/flat.mk
-include tests/checks.mk
-include flow/handoff.mk
-include flow/test_note.mk
-include tests/proofs.mk
-include flow/release_1_3.mk
-include flow/views_compare.mk
-include flow/release_1_5.mk
-include tests/release_equiv.mk
-include flow/trials.mk
-include flow/baseline.mk

# ----------------------------------------------------------------------------
# Kit files of the GDS merge
# ----------------------------------------------------------------------------

KIT_LYT      := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS      := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_TECH_LEF := $(shell echo 'source flow/kit.tcl; puts $$tech_lef' | tclsh)
KIT_SRAM     := $(shell echo 'source flow/kit.tcl; puts $$sram_master' | tclsh)

# ----------------------------------------------------------------------------
# Main targets
# ----------------------------------------------------------------------------

.PHONY: place slice top views-slice early-defs clean-slice clean-top
place: place-$(SLICE) place-$(TOP)
slice: signoff-files-$(SLICE) views-$(SLICE)
top:   release-1.3 signoff-files-$(TOP) views-$(TOP) release-1.5-layout
views-slice: views-$(SLICE)

# The slice's views come from the rebuild of release 1.3.
$(addprefix $(SLICE_LAYOUT)/,$(SLICE).lef $(SLICE)_ss.lib $(SLICE)_tt.lib $(SLICE)_ff.lib 6_final.gds):
	@$(MAKE) -s release-1.3 PYTHON=$(PYTHON)

# Pictures of the placed levels, drawn by the open layout viewer
.PHONY: images
images: $(BUILD)/$(SLICE)/5_place.png $(BUILD)/$(TOP)/5_place.png
$(BUILD)/%/5_place.png: $(BUILD)/%/5_place.odb flow/image.tcl
	@DEF_FILE=$(abspath $(@D)/5_place.def) IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1600 \
	  MACRO_LEFS="$(abspath $($*_MACRO_LEFS))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail -5 $(@D)/image.log; exit 1; }

# The small pictures of the routed levels, for the README and the floorplan
# document, committed with these rules as their source
doc/images/rneq_top.png: $(BUILD)/$(TOP)/8_final.def flow/image.tcl
	@mkdir -p $(@D)
	@DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=800 \
	  MACRO_LEFS="$(abspath $($(TOP)_MACRO_LEFS))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/$(TOP)/readme_image.log 2>&1 \
	  || { tail -5 $(BUILD)/$(TOP)/readme_image.log; exit 1; }
doc/images/rneq_slice.png: $(BUILD)/$(SLICE)/8_final.def flow/image.tcl
	@mkdir -p $(@D)
	@DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=400 \
	  MACRO_LEFS="" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/$(SLICE)/readme_image.log 2>&1 \
	  || { tail -5 $(BUILD)/$(SLICE)/readme_image.log; exit 1; }

.PHONY: doc-images
doc-images: doc/images/rneq_top.png doc/images/rneq_slice.png

clean-slice:
	rm -rf $(BUILD)/$(SLICE)
clean-top:
	rm -rf $(BUILD)/$(TOP)

# DEFs for the early sign-off run of each placed level
early-defs: $(BUILD)/$(SLICE)/5_place.def $(BUILD)/$(TOP)/5_place.def
$(BUILD)/%/5_place.def: $(BUILD)/%/5_place.odb ;

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

KIT_LIBS  := $(shell echo 'source flow/kit.tcl; puts "$$libs_ss $$sram_lib"' | tclsh)
KIT_LEFS  := $(shell echo 'source flow/kit.tcl; puts "$$cell_lefs $$sram_lef"' | tclsh)
EQUIV_DIR := $(BUILD)/$(SLICE)/equiv

.PHONY: ci ci-slice-gpl ci-equivalence
ci: ci-slice-gpl ci-equivalence check-floorplan-slice check-floorplan-broken

ci-slice-gpl: gpl-$(SLICE)

# The placed netlist against the RTL with scan held off. The scan outputs
# leave both sides, because the chains are not stitched yet.
ci-equivalence: $(BUILD)/$(SLICE)/5_1_gpl.odb $(EQUIV_INPUTS)
	@echo "== $(SLICE) equivalence"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(call run_reference,$(SLICE),$(KIT_LIBS),scan_out,$(EQUIV_DIR)/in/ref.v,rtl/$(SLICE).sv,rtl,$(EQUIV_DIR)/reference.log) \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@$(PYTHON) tools/strip_ports.py $(BUILD)/$(SLICE)/5_1_gpl.v $(EQUIV_DIR)/in/net.v $(SLICE) scan_out
	@cp -r $(BUILD)/$(SLICE)/synth/stages $(EQUIV_DIR)/in/stages
	@$(call write_equiv_job,$(EQUIV_DIR),$(SLICE),$(KIT_LIBS),clk)
	@$(call run_equiv,$(EQUIV_DIR),$(abspath $(EQUIV_DIR))/equiv.log) || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(KIT_LEFS))

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-broken
check-floorplan: check-floorplan-slice check-floorplan-top
check-floorplan-slice: $(LAYOUT)/$(SLICE)/5_place.def
	$(CHECK_FLOORPLAN) --level $(SLICE) --def $< --settings flow/$(SLICE).cfg.tcl
check-floorplan-top: $(LAYOUT)/$(TOP)/5_place.def
	$(CHECK_FLOORPLAN) --level $(TOP) --def $< --settings flow/$(TOP).cfg.tcl \
	  --lef $(LAYOUT)/$(SLICE)/$(SLICE).lef

# The same rules on the final layouts, where spare cells must still stand in
# their groups after the tree, the repairs and the hold trim
.PHONY: check-floorplan-final
check-floorplan-final: $(LAYOUT)/$(SLICE)/8_final.def $(LAYOUT)/$(TOP)/8_final.def
	$(CHECK_FLOORPLAN) --final --level $(SLICE) --def $(LAYOUT)/$(SLICE)/8_final.def --settings flow/$(SLICE).cfg.tcl
	$(CHECK_FLOORPLAN) --final --level $(TOP) --def $(LAYOUT)/$(TOP)/8_final.def --settings flow/$(TOP).cfg.tcl \
	  --lef $(LAYOUT)/$(SLICE)/$(SLICE).lef

# The check must fail on a copy of the slice DEF with a turned memory and a
# stray pin, and fail by its verdict (exit 1) rather than by a crash.
check-floorplan-broken: $(LAYOUT)/$(SLICE)/5_place.def
	@mkdir -p $(BUILD)/floorplan_checks
	@sed -f tests/cases/check_floorplan_broken.sed $< > $(BUILD)/floorplan_checks/broken.def
	@cmp -s $< $(BUILD)/floorplan_checks/broken.def && { echo "the broken copy equals the DEF"; exit 1; } || true
	@$(CHECK_FLOORPLAN) --level $(SLICE) --def $(BUILD)/floorplan_checks/broken.def --settings flow/$(SLICE).cfg.tcl; \
	  status=$$?; if [ $$status -eq 1 ]; then echo "broken DEF rejected, as it must be"; \
	  else echo "check gave $$status on the broken DEF"; exit 1; fi

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

.PHONY: test
test:
	@PYTHON=$(PYTHON) bash tests/run_tests.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from a clean checkout to GDS and views, the sign-off command on
# each and the project's own checks; only SIGNOFF PASS counts.
.PHONY: signoff
signoff:
	@PYTHON=$(PYTHON) bash tests/run_signoff.sh
