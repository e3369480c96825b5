# ============================================================================
# handoff.mk: views and files for chip integration, and their read-back
# ============================================================================

HANDOFF       := $(BUILD)/handoff
READBACK_DIR  := $(BUILD)/readback
HANDOFF_LOGS  := $(READBACK_DIR)/logs

# A missing test note or pin-order file fails the hand-off. With
# HANDOFF_FINAL=0 it is only reported, for a draft set.
HANDOFF_FINAL ?= 1
HANDOFF_NOTES := doc/integration.rst
HANDOFF_TEST_NOTE := doc/test_note.rst

# Pin-order file of each level
$(SLICE)_PIN_ORDER ?= flow/$(SLICE).pins
$(TOP)_PIN_ORDER   ?= flow/$(TOP).pins

# The layout's files are tested in the recipes and not listed as
# prerequisites, so that a changed stage stamp does not start the router.
HANDOFF_INPUTS = $(foreach level,$(LEVELS),$(addprefix $(LAYOUT)/$(level)/,\
  6_final.gds 8_final.def 8_final.v 8_final.spef 8_final.odb $(level).lef \
  $(level)_ss.lib $(level)_tt.lib $(level)_ff.lib)) \
  $(foreach level,$(LEVELS),$(foreach mode,$(MODES),constraints/$(level)_$(mode).sdc)) \
  $(HANDOFF_NOTES)

# The machine is shared, and these sessions gain little from more threads.
handoff-%: PNR_THREADS := 4
readback-%: PNR_THREADS := 4

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_LEVELS := $(addprefix handoff-,$(LEVELS))

.PHONY: handoff handoff-inputs handoff-notes $(HANDOFF_LEVELS)
handoff: $(HANDOFF_LEVELS) handoff-notes
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off in $(HANDOFF): $$(find $(HANDOFF) -type f | wc -l) files, sums in SHA256SUMS"

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "missing input: $$file, the layout must be run first"; exit 1; }; done
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)

handoff-notes: handoff-inputs
	@cp $(HANDOFF_NOTES) $(HANDOFF)/
	@if [ -f $(HANDOFF_TEST_NOTE) ]; then cp $(HANDOFF_TEST_NOTE) $(HANDOFF)/; \
	  elif [ "$(HANDOFF_FINAL)" = 1 ]; then echo "missing $(HANDOFF_TEST_NOTE)"; exit 1; \
	  else echo "not in the hand-off: $(HANDOFF_TEST_NOTE) does not exist yet"; fi

# $(call check_resolved,SDC): clocks written, and nothing left that needs
# the sign-off helpers
check_resolved = { grep -q '^create_clock' $(1) || { echo "$(1): no clocks written"; exit 1; }; \
  if grep -n -E '^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival' $(1); then \
    echo "$(1): port budgets not resolved"; exit 1; fi; }

# $(call handoff_views,LEVEL,CORNER): timing views of the blocks that a
# level holds, from the same layout folder
handoff_views = $(foreach block,$($(1)_BLACKBOXES),$(LAYOUT)/$(block)/$(block)_$(2).lib)

# Each mode's constraints are read into the routed level and written back
# with the port budgets resolved, because an integrator has no
# at_mean_arrival.
$(HANDOFF_LEVELS): handoff-%: handoff-inputs
	@echo "== $* hand-off"
	@mkdir -p $(HANDOFF)/$*
	@cp $(LAYOUT)/$*/6_final.gds $(HANDOFF)/$*/$*.gds
	@cp $(LAYOUT)/$*/8_final.v $(HANDOFF)/$*/$*.v
	@cp $(LAYOUT)/$*/8_final.spef $(HANDOFF)/$*/$*.spef
	@cp $(addprefix $(LAYOUT)/$*/$*,.lef _ss.lib _tt.lib _ff.lib) $(HANDOFF)/$*/
	@if [ -f "$($*_PIN_ORDER)" ]; then cp $($*_PIN_ORDER) $(HANDOFF)/$*/; \
	  elif [ "$(HANDOFF_FINAL)" = 1 ]; then echo "missing pin-order file $($*_PIN_ORDER)"; exit 1; \
	  else echo "not in the hand-off: pin-order file $($*_PIN_ORDER) does not exist yet"; fi
	@$(PYTHON) scripts/pin_table.py $(LAYOUT)/$*/8_final.def $(HANDOFF)/$*/$*_pins.txt \
	  --source-name $*/8_final.def
	@$(PYTHON) scripts/blackbox_verilog.py $(LAYOUT)/$*/8_final.v $(HANDOFF)/$*/$*_blackbox.v \
	  --module $* --source-name $*/8_final.v
	@$(PYTHON) scripts/check_views.py ports --blackbox $(HANDOFF)/$*/$*_blackbox.v \
	  --lef $(HANDOFF)/$*/$*.lef $(foreach corner,ss tt ff,--lib $(HANDOFF)/$*/$*_$(corner).lib)
	@for mode in $(MODES); do for corner in ss ff; do \
	  sdc=$(HANDOFF)/$*/$*_$${mode}_$$corner.sdc; \
	  views="$(abspath $(call handoff_views,$*,$$corner))"; \
	  LEVEL=$* BUILD_DIR=$(abspath $(LAYOUT)/$*) SDC_FILE=$(abspath $($*_SDC)) \
	    MACRO_LIBS="$$views" HANDOFF_MODE=$$mode HANDOFF_CORNER=$$(echo $$corner | tr a-z A-Z) \
	    HANDOFF_SDC=$(abspath $(HANDOFF))/$*/$*_$${mode}_$$corner.sdc \
	    $(call run_pnr,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$*_$${mode}_$$corner.log) \
	    || { tail -20 $(HANDOFF_LOGS)/$*_$${mode}_$$corner.log; exit 1; }; \
	  $(call check_resolved,$$sdc); \
	  echo "$$sdc: $$(grep -c -E '^set_(input|output)_delay' $$sdc) port delays"; \
	done; done

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# The hand-off is read as an integrator would: the sums first, then the top
# timed on its netlist with the slice as a macro, the slice's black box
# compiled with the top's RTL, and each LEF's pins against the final DEF.
.PHONY: readback readback-sums readback-timing readback-blackbox readback-pins
readback: readback-sums readback-timing readback-blackbox readback-pins
	@echo "read-back of $(HANDOFF) passed"

readback-sums:
	@test -f $(HANDOFF)/SHA256SUMS || { echo "no hand-off in $(HANDOFF), make handoff first"; exit 1; }
	@cd $(HANDOFF) && sha256sum --check --quiet SHA256SUMS
	@echo "sums of $$(wc -l < $(HANDOFF)/SHA256SUMS) files match"

# Timing
# ----------------------------------------------------------------------------

# Setup and hold of the func mode at each corner, held to the final timing
# of the layout (reports/final_summary.rpt, func_slow and func_fast) within
# READBACK_TOLERANCE ps.
READBACK_CORNERS   := SS FF
READBACK_TOLERANCE ?= 1.0
READBACK_SOURCE    ?= $(HANDOFF)
READBACK_TIMING    ?= $(READBACK_DIR)/timing
FLOW_SUMMARY       := $(LAYOUT)/$(TOP)/reports/final_summary.rpt

readback-timing: readback-sums
	@test -f $(FLOW_SUMMARY) || { echo "missing $(FLOW_SUMMARY)"; exit 1; }
	@mkdir -p $(READBACK_TIMING)
	@rm -f $(READBACK_TIMING)/*.txt $(READBACK_TIMING)/*.rpt
	@status=0; \
	for corner in $(READBACK_CORNERS); do \
	  echo "== read-back timing $$corner"; \
	  READBACK_CORNER=$$corner READBACK_HANDOFF=$(abspath $(READBACK_SOURCE)) \
	    READBACK_TOP=$(TOP) READBACK_MACRO=$(SLICE) READBACK_OUT=$(abspath $(READBACK_TIMING))/$$corner \
	    $(call run_pnr,flow/readback.tcl,$(READBACK_TIMING)/$$corner.log) \
	    || { tail -20 $(READBACK_TIMING)/$$corner.log; status=1; }; \
	done; \
	awk -v tolerance=$(READBACK_TOLERANCE) -v expected=$(words $(READBACK_CORNERS)) ' \
	  FILENAME ~ /final_summary/ { if ($$1 == "func_slow") flow["SS"] = $$2 " " $$3; \
	                               if ($$1 == "func_fast") flow["FF"] = $$2 " " $$3; next } \
	  { if (NF != 6) { print "no result in " FILENAME; bad = 1; next } \
	    if (!($$1 in flow)) { print "no flow figures for " $$1; bad = 1; next } \
	    split(flow[$$1], reference, " "); lines++; \
	    printf "%-6s %10s %10s %10s %10s %12s\n", $$1, $$2, reference[1], $$4, reference[2], $$6; \
	    if ($$2 < 0) { print "setup fails at " $$1; bad = 1 } \
	    if ($$4 < 0) { print "hold fails at " $$1; bad = 1 } \
	    if ($$6 > 0) { print "nets without parasitics at " $$1; bad = 1 } \
	    if ($$2 - reference[1] > tolerance || reference[1] - $$2 > tolerance) { print "setup differs from the flow at " $$1; bad = 1 } \
	    if ($$4 - reference[2] > tolerance || reference[2] - $$4 > tolerance) { print "hold differs from the flow at " $$1; bad = 1 } } \
	  BEGIN { printf "%-6s %10s %10s %10s %10s %12s\n", "corner", "setup ps", "flow", "hold ps", "flow", "unannotated" } \
	  END { exit bad || lines != expected }' \
	  $(FLOW_SUMMARY) $(foreach corner,$(READBACK_CORNERS),$(READBACK_TIMING)/$(corner).txt) \
	  > $(READBACK_TIMING)/summary.txt 2>&1 || status=1; \
	cat $(READBACK_TIMING)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "read-back timing FAILED"; exit 1; fi; \
	echo "read-back timing met and equal to the flow's"

# Black box
# ----------------------------------------------------------------------------

# The slice's own modules stay out, and the kit cells that the top's RTL
# instantiates come from the platform's models.
READBACK_BLACKBOX ?= $(HANDOFF)/$(SLICE)/$(SLICE)_blackbox.v
READBACK_COMPILE  ?= $(READBACK_DIR)/compile
SLICE_ONLY_RTL    := rtl/$(SLICE).sv rtl/rneq_step.sv rtl/rneq_output.sv \
                     rtl/rneq_slice_weights.sv rtl/rneq_slice_capture.sv
CELL_MODELS       := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,\
                     AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
TOP_RTL_FILES      = $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')

readback-blackbox: readback-sums
	@echo "== read-back black box with the top's RTL"
	@test -f $(READBACK_BLACKBOX) || { echo "missing $(READBACK_BLACKBOX)"; exit 1; }
	@rm -rf $(READBACK_COMPILE) && mkdir -p $(READBACK_COMPILE)
	@printf '%s\n' $(CELL_MODELS) sim/fakeram_256x64.v \
	  $(filter-out $(SLICE_ONLY_RTL),$(TOP_RTL_FILES)) $(READBACK_BLACKBOX) > $(READBACK_COMPILE)/files.f
	@SIM_THREADS=4 bash tools/simulate.sh $(READBACK_COMPILE) $(READBACK_COMPILE)/files.f $(TOP) \
	  > $(READBACK_COMPILE)/run.log 2>&1 || { tail -20 $(READBACK_COMPILE)/run.log; \
	  echo "black box does not fit the top's RTL"; exit 1; }
	@echo "$(notdir $(READBACK_BLACKBOX)) compiled and ran with the top's RTL"

# Pins
# ----------------------------------------------------------------------------

READBACK_LEF_DIR ?= $(HANDOFF)

readback-pins: readback-sums
	@echo "== read-back LEF pins against the final DEF"
	@status=0; for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_views.py shapes --def $(LAYOUT)/$$level/8_final.def \
	    --lef $(READBACK_LEF_DIR)/$$level/$$level.lef || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Seen to fail
# ----------------------------------------------------------------------------

# Every check of the hand-off and the read-back must reject one bad input,
# and by its verdict rather than by a crash. The bad inputs are made from
# the hand-off in build/readback/broken.
BROKEN := $(READBACK_DIR)/broken

# $(call expect_failure,CHECK,LOG,PATTERN,COMMAND)
expect_failure = $(4) > $(2) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q -e '$(3)' $(2); then echo "$(1): rejected, as it must be"; \
  else tail -5 $(2); echo "$(1): gave status $$status on a bad input"; exit 1; fi

.PHONY: readback-broken
readback-broken: readback-sums
	@rm -rf $(BROKEN) && mkdir -p $(BROKEN)
	@echo "== pin table of a DEF cut inside its pins"
	@awk '/^PINS/ { inside = 1 } inside && ++count > 40 { exit } { print }' \
	  $(LAYOUT)/$(SLICE)/8_final.def > $(BROKEN)/cut.def
	@$(call expect_failure,pin table,$(BROKEN)/pin_table.log,^pin_table: .*cut.def,\
	  $(PYTHON) scripts/pin_table.py $(BROKEN)/cut.def $(BROKEN)/cut_pins.txt)
	@echo "== black box of a netlist without the direction of bist_addr"
	@sed '0,/^ input \[7:0\] bist_addr;$$/{//d}' $(LAYOUT)/$(SLICE)/8_final.v > $(BROKEN)/no_direction.v
	@$(call expect_failure,black box,$(BROKEN)/blackbox.log,without a direction: bist_addr,\
	  $(PYTHON) scripts/blackbox_verilog.py $(BROKEN)/no_direction.v $(BROKEN)/no_direction_blackbox.v)
	@echo "== port check with test_mode renamed in the FF Liberty"
	@sed 's/pin("test_mode")/pin("test_mod")/' $(HANDOFF)/$(SLICE)/$(SLICE)_ff.lib > $(BROKEN)/$(SLICE)_ff.lib
	@$(call expect_failure,port check,$(BROKEN)/ports.log,missing test_mode,\
	  $(PYTHON) scripts/check_views.py ports --blackbox $(HANDOFF)/$(SLICE)/$(SLICE)_blackbox.v \
	    --lef $(HANDOFF)/$(SLICE)/$(SLICE).lef --lib $(HANDOFF)/$(SLICE)/$(SLICE)_ss.lib --lib $(BROKEN)/$(SLICE)_ff.lib)
	@echo "== resolved-constraint check on the source constraints"
	@$(call expect_failure,constraint check,$(BROKEN)/resolved.log,func.sdc: port budgets not resolved,\
	  ( $(call check_resolved,constraints/$(TOP)_func.sdc) ))
	@echo "== sums with the integration notes changed"
	@mkdir -p $(BROKEN)/sums
	@{ cat $(HANDOFF)/integration.rst; echo; } > $(BROKEN)/sums/integration.rst
	@grep ' ./integration.rst$$' $(HANDOFF)/SHA256SUMS > $(BROKEN)/sums/SHA256SUMS
	@$(call expect_failure,sums,$(BROKEN)/sums.log,FAILED,\
	  $(MAKE) --no-print-directory readback-sums HANDOFF=$(BROKEN)/sums)
	@echo "== read-back timing with clk cut from 1000 to 800 ps"
	@mkdir -p $(BROKEN)/timing/$(TOP)
	@ln -s $(abspath $(HANDOFF))/$(SLICE) $(BROKEN)/timing/$(SLICE)
	@for file in $(TOP).v $(TOP).spef; do ln -s $(abspath $(HANDOFF))/$(TOP)/$$file $(BROKEN)/timing/$(TOP)/; done
	@for corner in ss ff; do \
	  sed 's/^create_clock -name clk -period 1000.0000 /create_clock -name clk -period 800.0000 /' \
	    $(HANDOFF)/$(TOP)/$(TOP)_func_$$corner.sdc > $(BROKEN)/timing/$(TOP)/$(TOP)_func_$$corner.sdc; \
	  ! cmp -s $(HANDOFF)/$(TOP)/$(TOP)_func_$$corner.sdc $(BROKEN)/timing/$(TOP)/$(TOP)_func_$$corner.sdc \
	    || { echo "the cut copy equals the constraints"; exit 1; }; \
	done
	@$(call expect_failure,read-back timing,$(BROKEN)/timing.log,setup fails at SS,\
	  $(MAKE) --no-print-directory readback-timing READBACK_SOURCE=$(BROKEN)/timing READBACK_TIMING=$(BROKEN)/timing_out)
	@echo "== read-back compile with bist_fail left out of the black box"
	@grep -v ' bist_fail,$$' $(HANDOFF)/$(SLICE)/$(SLICE)_blackbox.v > $(BROKEN)/$(SLICE)_blackbox.v
	@$(call expect_failure,read-back compile,$(BROKEN)/compile.log,bist_fail,\
	  $(MAKE) --no-print-directory readback-blackbox READBACK_BLACKBOX=$(BROKEN)/$(SLICE)_blackbox.v READBACK_COMPILE=$(BROKEN)/compile)
	@echo "== read-back pins with bist_addr[0] moved 0.432 um east in the slice LEF"
	@mkdir -p $(BROKEN)/lef/$(SLICE)
	@ln -s $(abspath $(HANDOFF))/$(TOP) $(BROKEN)/lef/$(TOP)
	@awk '$$1 == "PIN" { pin = $$2 } pin == "bist_addr[0]" && $$1 == "RECT" && !moved \
	  { $$2 += 0.432; $$4 += 0.432; moved = 1; $$0 = "        " $$0 } { print }' \
	  $(HANDOFF)/$(SLICE)/$(SLICE).lef > $(BROKEN)/lef/$(SLICE)/$(SLICE).lef
	@$(call expect_failure,read-back pins,$(BROKEN)/pins.log,FAILED,\
	  $(MAKE) --no-print-directory readback-pins READBACK_LEF_DIR=$(BROKEN)/lef)
	@echo "== final hand-off without its test note"
	@$(call expect_failure,test note,$(BROKEN)/notes.log,missing $(BROKEN)/test_note.rst,\
	  $(MAKE) --no-print-directory handoff-notes HANDOFF=$(BROKEN)/notes HANDOFF_LOGS=$(BROKEN)/notes_logs \
	    HANDOFF_FINAL=1 HANDOFF_TEST_NOTE=$(BROKEN)/test_note.rst)
	@echo "every check rejected its bad input"
