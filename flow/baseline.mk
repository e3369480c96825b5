# ============================================================================
# baseline.mk: clock arrival and hold cells of a layout
# ============================================================================

# The release 1.3 layouts as its rebuild leaves them: the finals of both
# levels, and the stage databases of its release 1.2 base.
BASELINE_LAYOUT := $(BUILD)/release_1.3/tree/build/release
BASELINE_STAGES := $(BUILD)/release_1.3/tree/build/base/tree/build
BASELINE_OUT    := $(BUILD)/baseline

# final: both levels on the extracted parasitics of 8_final. cts and
# global: the top's 6_cts.odb or 7_global.odb in BASELINE_STAGES on the
# estimate of its own stage. The slice stays final.
BASELINE_STAGE  := final

BASELINE_CORNERS       := SS FF
BASELINE_CLOCK_MODES   := func shift
BASELINE_HOLD_CORNER   := FF
BASELINE_HOLD_PREFIXES := hold
BASELINE_SDC_DIR       := constraints
BASELINE_INPUT_PORTS   := rx_data*
BASELINE_OUTPUT_PORTS  := sym_*

BASELINE_RAW       = $(abspath $(BASELINE_OUT))/raw
BASELINE_TAG       = $(if $(filter final,$(BASELINE_STAGE)),,$(BASELINE_STAGE)_)
BASELINE_TOP_DIR   = $(abspath $(if $(BASELINE_TAG),$(BASELINE_STAGES),$(BASELINE_LAYOUT))/$(TOP))
BASELINE_SLICE_DIR = $(abspath $(BASELINE_LAYOUT)/$(SLICE))
BASELINE_VIEW      = $(BASELINE_SLICE_DIR)/$(SLICE)_$(1).lib
BASELINE_SCENES    = $(foreach corner,$(BASELINE_CORNERS),$(foreach mode,$(BASELINE_CLOCK_MODES),$(corner)_$(mode)))

# Hold margin of a level's repair, in ps
baseline_margin = $(shell echo 'source flow/$(1).cfg.tcl; puts $$hold_margin' | tclsh)

# Expands to nothing, or stops make on a stage that the sessions do not know
baseline_check = $(if $(and $(filter 1,$(words $(BASELINE_STAGE))),$(filter $(BASELINE_STAGE),final cts global)),,\
  $(error BASELINE_STAGE is '$(BASELINE_STAGE)', not final, cts or global))

# The machine is shared, and timing sessions gain little from more threads.
baseline baseline-clock baseline-hold: PNR_THREADS := 4

# $(call baseline_session,SCRIPT,LEVEL,LAYOUT_DIR,CORNER,MODE,STAGE,DATA,WORDS): one
# session, DATA without its ending. The old records go first, so that a
# failed session leaves none behind.
baseline_session = rm -f $(7).tsv && LEVEL=$(2) BUILD_DIR=$(3) \
  SDC_FILE=$(abspath $(BASELINE_SDC_DIR))/$(2)_$(5).sdc BASELINE_CORNER=$(4) BASELINE_MODE=$(5) \
  BASELINE_STAGE=$(6) BASELINE_DATA=$(7).tsv $(8) \
  $(call run_pnr,flow/baseline/$(1).tcl,$(7).log) || { tail -20 $(7).log; exit 1; }

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Each scene times the top and then the slice, whose own insertion is added
# to the top's arrival at the slice pins. The slice is read final always,
# as its views in the top are.
define baseline_clock
	$(baseline_check)@mkdir -p $(BASELINE_RAW)
	@for scene in $(BASELINE_SCENES); do \
	  corner=$${scene%_*}; mode=$${scene#*_}; view=$$(echo $$corner | tr A-Z a-z); \
	  top=$(BASELINE_RAW)/$(TOP)_clock_$(BASELINE_TAG)$$scene; \
	  slice=$(BASELINE_RAW)/$(SLICE)_clock_$$scene; \
	  report=$(BASELINE_OUT)/clock_$(BASELINE_TAG)$$scene.txt; \
	  figures=$(BASELINE_RAW)/clock_$(BASELINE_TAG)$$scene.json; \
	  echo "== baseline clock $(BASELINE_TAG)$$scene"; \
	  rm -f $$report $$figures; \
	  $(call baseline_session,clock,$(TOP),$(BASELINE_TOP_DIR),$$corner,$$mode,$(BASELINE_STAGE),$$top,\
	    MACRO_VIEWS=$(call BASELINE_VIEW,$$view) \
	    BASELINE_INPUT_PORTS='$(BASELINE_INPUT_PORTS)' BASELINE_OUTPUT_PORTS='$(BASELINE_OUTPUT_PORTS)'); \
	  $(call baseline_session,clock,$(SLICE),$(BASELINE_SLICE_DIR),$$corner,$$mode,final,$$slice,\
	    MACRO_VIEWS= BASELINE_INPUT_PORTS= BASELINE_OUTPUT_PORTS=); \
	  $(PYTHON) scripts/baseline_clock.py --top $$top.tsv --slice $$slice.tsv \
	    --out $$report --summary $$figures || exit 1; \
	  grep -E '^(ungated|gated|TAP|slice registers)' $$report; \
	done
endef

.PHONY: baseline-clock
baseline-clock:
	$(baseline_clock)

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# The latest placement database of a level folder: the stitched one once
# the scan chains are stitched. Without either the stages session stops on
# the missing 5_place.odb.
baseline_placement = $(if $(wildcard $(1)/5_3_stitch.odb),$(1)/5_3_stitch.odb,$(1)/5_place.odb)

# Stage databases after the placement, in flow order
BASELINE_DATABASES_final  := 6_cts 7_route 7_eco 8_final
BASELINE_DATABASES_cts    := 6_cts
BASELINE_DATABASES_global := 6_cts 7_global

# A level may have a list of its own, BASELINE_DATABASES_STAGE_LEVEL.
baseline_databases = $(or $(BASELINE_DATABASES_$(BASELINE_STAGE)_$(1)),$(BASELINE_DATABASES_$(BASELINE_STAGE)))

# $(call baseline_stage_files,STAGE_DIR,LAYOUT_DIR,LEVEL): label and file
# pairs. A final layout, which may stand apart from its stage databases,
# comes last.
baseline_stage_files = $(basename $(notdir $(call baseline_placement,$(1)))) $(call baseline_placement,$(1)) \
  $(foreach stage,$(call baseline_databases,$(3)),$(stage) $(1)/$(stage).odb) \
  $(if $(BASELINE_TAG),,layout $(2)/8_final.odb)

# Scene summary that an estimated stage writes beside its database
BASELINE_STAGE_REPORT_cts    := cts_summary.rpt
BASELINE_STAGE_REPORT_global := route_repaired.rpt

# $(call baseline_hold_level,LEVEL,LAYOUT_DIR,STAGE_DIR,MACRO_VIEW,WORDS): the
# hold cells in each stage database, their timing in every mode, and the
# clock branches of the same layout.
define baseline_hold_level
	@echo "== baseline hold $(BASELINE_TAG)$(1)"
	@rm -f $(BASELINE_OUT)/hold_$(BASELINE_TAG)$(subst rneq_,,$(1)).txt $(BASELINE_RAW)/hold_$(BASELINE_TAG)$(1).json
	@$(call baseline_session,stages,$(1),$(2),$(BASELINE_HOLD_CORNER),func,$(BASELINE_STAGE),$(BASELINE_RAW)/$(1)_$(BASELINE_TAG)stages,\
	  MACRO_VIEWS= BASELINE_HOLD_PREFIXES='$(BASELINE_HOLD_PREFIXES)' \
	  BASELINE_STAGE_FILES="$(strip $(call baseline_stage_files,$(3),$(2),$(1)))")
	@for mode in $(MODES); do \
	  $(call baseline_session,hold,$(1),$(2),$(BASELINE_HOLD_CORNER),$$mode,$(BASELINE_STAGE),$(BASELINE_RAW)/$(1)_hold_$(BASELINE_TAG)$$mode,\
	    MACRO_VIEWS=$(4) BASELINE_HOLD_PREFIXES='$(BASELINE_HOLD_PREFIXES)'); \
	done
	@$(call baseline_session,clock,$(1),$(2),$(BASELINE_HOLD_CORNER),func,$(BASELINE_STAGE),$(BASELINE_RAW)/$(1)_$(BASELINE_TAG)branches,\
	  MACRO_VIEWS=$(4) BASELINE_INPUT_PORTS= BASELINE_OUTPUT_PORTS=)
	@$(PYTHON) scripts/baseline_hold.py $(foreach mode,$(MODES),--mode $(mode)=$(BASELINE_RAW)/$(1)_hold_$(BASELINE_TAG)$(mode).tsv) \
	  --stages $(BASELINE_RAW)/$(1)_$(BASELINE_TAG)stages.tsv --clock $(BASELINE_RAW)/$(1)_$(BASELINE_TAG)branches.tsv $(5) \
	  --memory-master $(KIT_SRAM) --prefix '$(BASELINE_HOLD_PREFIXES)' --margin $(call baseline_margin,$(1)) \
	  $(if $(BASELINE_TAG),--stage-report $(2)/reports/$(BASELINE_STAGE_REPORT_$(BASELINE_STAGE))) \
	  --out $(BASELINE_OUT)/hold_$(BASELINE_TAG)$(subst rneq_,,$(1)).txt --summary $(BASELINE_RAW)/hold_$(BASELINE_TAG)$(1).json
	@grep -E '^(input ports|scan|reset|other paths|unconstrained|all hold cells) ' $(BASELINE_OUT)/hold_$(BASELINE_TAG)$(subst rneq_,,$(1)).txt
endef

BASELINE_HOLD_VIEW   = $(call BASELINE_VIEW,$(shell echo $(BASELINE_HOLD_CORNER) | tr A-Z a-z))
BASELINE_HOLD_LEVELS = $(if $(BASELINE_TAG),$(TOP),$(SLICE) $(TOP))

# The slice is measured on its final layout only, so an estimated stage
# measures the top alone.
define baseline_hold
	$(baseline_check)@mkdir -p $(BASELINE_RAW)
	$(if $(BASELINE_TAG),,$(call baseline_hold_level,$(SLICE),$(BASELINE_SLICE_DIR),$(abspath $(BASELINE_STAGES)/$(SLICE)),,))
	$(call baseline_hold_level,$(TOP),$(BASELINE_TOP_DIR),$(abspath $(BASELINE_STAGES)/$(TOP)),$(BASELINE_HOLD_VIEW),--block $(SLICE))
endef

.PHONY: baseline-hold
baseline-hold:
	$(baseline_hold)

# ----------------------------------------------------------------------------
# Baseline
# ----------------------------------------------------------------------------

# Clock, then hold, then the summary, one session after the other also
# under make -j
BASELINE_SUMMARY = $(BASELINE_OUT)/summary$(if $(BASELINE_TAG),_$(BASELINE_STAGE)).txt

.PHONY: baseline
baseline:
	$(baseline_check)@rm -f $(BASELINE_SUMMARY)
	$(baseline_clock)
	$(baseline_hold)
	@$(PYTHON) scripts/baseline_summary.py --layout $(BASELINE_TOP_DIR) \
	  $(foreach scene,$(BASELINE_SCENES),--clock $(BASELINE_RAW)/clock_$(BASELINE_TAG)$(scene).json) \
	  $(foreach level,$(BASELINE_HOLD_LEVELS),--hold $(BASELINE_RAW)/hold_$(BASELINE_TAG)$(level).json) \
	  --out $(BASELINE_SUMMARY)
	@echo "baseline summary in $(BASELINE_SUMMARY)"

# ----------------------------------------------------------------------------
# Power and placed cells
# ----------------------------------------------------------------------------

# Power at the capture window from sign-off's own power run of each level,
# with the repair buffers summed from its table of instances. The placed
# cells of the top by class, counted as sign-off counts placed cells.
BASELINE_SIGNOFF := $(BUILD)/release_1.3/tree/build/signoff
BASELINE_SYNTH   := $(BASELINE_STAGES)/$(TOP)/1_synth.v

.PHONY: baseline-power baseline-cells
baseline-power:
	@mkdir -p $(BASELINE_OUT)
	@for level in $(SLICE) $(TOP); do \
	  $(PYTHON) scripts/baseline_power.py --signoff $(BASELINE_SIGNOFF)/$$level --level $$level || exit 1; \
	done | tee $(BASELINE_OUT)/power.txt

baseline-cells:
	@mkdir -p $(BASELINE_OUT)
	@$(PYTHON) scripts/cell_classes.py --netlist $(BASELINE_SYNTH) --final $(BASELINE_LAYOUT)/$(TOP)/6_final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(BASELINE_LAYOUT)/$(SLICE)/$(SLICE).lef) \
	  --stage place=$(BASELINE_STAGES)/$(TOP)/5_place.def --top 0 > $(BASELINE_OUT)/cells.txt \
	  || { cat $(BASELINE_OUT)/cells.txt; exit 1; }
	@sed -n '1,/^all counted/p' $(BASELINE_OUT)/cells.txt

# ----------------------------------------------------------------------------
# Release 1.5
# ----------------------------------------------------------------------------

# The same measurements on release 1.5's layouts, whose stage databases lie
# beside their finals; the top's include the hold trim.
BASELINE_1_5 := BASELINE_LAYOUT=$(BUILD)/release_1.5 BASELINE_STAGES=$(BUILD)/release_1.5 BASELINE_OUT=$(BUILD)/baseline_1.5 \
  BASELINE_SIGNOFF=$(BUILD)/signoff BASELINE_DATABASES_final_$(TOP)="6_cts 7_route 7_eco 7_trim 8_final"

.PHONY: baseline-1.5
baseline-1.5:
	@$(MAKE) -s baseline baseline-power baseline-cells $(BASELINE_1_5) PYTHON=$(PYTHON)
