# ============================================================================
# flat.mk: flat timing of the top with its slices
# ============================================================================

FLAT_DIR        ?= $(BUILD)/flat
FLAT_SDC_DIR    ?= constraints
FLAT_CORNERS    ?= SS FF
FLAT_MODES      ?= $(MODES)
FLAT_INSTANCES  := u_slice0 u_slice1 u_slice2 u_slice3

FLAT_NETLISTS   := $(LAYOUT)/$(SLICE)/8_final.v $(LAYOUT)/$(TOP)/8_final.v
FLAT_SPEFS      := $(LAYOUT)/$(SLICE)/8_final.spef $(LAYOUT)/$(TOP)/8_final.spef
FLAT_SDCS        = $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/$(TOP)_$(mode).sdc)

# The machine is shared, and timing alone gains little from more threads.
flat-timing flat-timing-broken: PNR_THREADS := 4

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session for each mode and corner. The port budgets average the clock
# arrivals over every scene loaded, and with shift loaded ahead of func the
# tck reference moved far enough to fail tdo by 405 ps.
# Fails on negative setup or hold slack, on a loaded net without parasitics,
# and on any session that ends early or leaves no summary line.
.PHONY: flat-timing
flat-timing:
	@for file in $(FLAT_NETLISTS) $(FLAT_SPEFS) $(FLAT_SDCS); do \
	  test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.txt $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.log
	@status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  echo "== flat timing $$mode $$corner"; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=$(abspath $(FLAT_SDC_DIR))/$(TOP)_$$mode.sdc \
	    FLAT_OUT=$(abspath $(FLAT_DIR))/$${mode}_$$corner SLICE_INSTANCES="$(FLAT_INSTANCES)" \
	    SLICE_NETLIST=$(abspath $(LAYOUT)/$(SLICE)/8_final.v) SLICE_SPEF=$(abspath $(LAYOUT)/$(SLICE)/8_final.spef) \
	    TOP_NETLIST=$(abspath $(LAYOUT)/$(TOP)/8_final.v) TOP_SPEF=$(abspath $(LAYOUT)/$(TOP)/8_final.spef) \
	    $(call run_pnr,flow/flat_timing.tcl,$(FLAT_DIR)/$${mode}_$$corner.log) \
	    || { tail -20 $(FLAT_DIR)/$${mode}_$$corner.log; status=1; }; \
	done; done; \
	{ printf '%-8s %-6s %10s %12s %10s %12s %12s\n' mode corner "setup ps" "setup TNS" "hold ps" "hold TNS" unannotated; \
	  for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    cat $(FLAT_DIR)/$${mode}_$$corner.txt 2>/dev/null || echo "$$mode $$corner no result"; \
	  done; done; } > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	awk -v expected=$(words $(foreach corner,$(FLAT_CORNERS),$(FLAT_MODES))) 'NR > 1 { \
	    if (NF != 7) { print "no result: " $$1 " " $$2; bad = 1; next } \
	    lines++; \
	    if ($$3 < 0) { print "setup fails: " $$1 " " $$2; bad = 1 } \
	    if ($$5 < 0) { print "hold fails: " $$1 " " $$2; bad = 1 } \
	    if ($$7 > 0) { print "nets without parasitics: " $$1 " " $$2; bad = 1 } } \
	  END { exit bad || lines != expected }' $(FLAT_DIR)/summary.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "flat timing FAILED"; exit 1; fi; \
	echo "flat timing met in every mode and corner"

# ----------------------------------------------------------------------------
# Seen to fail
# ----------------------------------------------------------------------------

# A copy of the functional constraints with the core clock cut from 1000 to
# 800 ps must fail setup, and fail by its verdict rather than by a crash.
FLAT_BROKEN_DIR := $(BUILD)/flat/broken

.PHONY: flat-timing-broken
flat-timing-broken:
	@mkdir -p $(FLAT_BROKEN_DIR)/sdc
	@sed 's/^create_clock -name clk  -period 1000 /create_clock -name clk  -period 800  /' \
	  constraints/$(TOP)_func.sdc > $(FLAT_BROKEN_DIR)/sdc/$(TOP)_func.sdc
	@cmp -s constraints/$(TOP)_func.sdc $(FLAT_BROKEN_DIR)/sdc/$(TOP)_func.sdc \
	  && { echo "the broken copy equals the constraints"; exit 1; } || true
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_BROKEN_DIR) \
	  FLAT_SDC_DIR=$(FLAT_BROKEN_DIR)/sdc FLAT_MODES=func FLAT_CORNERS=SS; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && awk '$$1 == "func" && $$3 < 0 { found = 1 } END { exit !found }' $(FLAT_BROKEN_DIR)/summary.txt; then \
	    echo "cut clock rejected, as it must be"; \
	  else echo "flat timing gave $$status on the cut clock"; exit 1; fi
