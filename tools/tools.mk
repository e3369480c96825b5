# ============================================================================
# tools.mk: tool commands, versions and thread counts
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH_EXE      := gatesyn
PNR_EXE        := laypnr
EQUIV_EXE      := eqcheck
SIM_EXE        := poppy

# Runs repeat exactly only at a fixed thread count.
SYNTH_THREADS  := 8
PNR_THREADS    := 8
EQUIV_THREADS  := 8

TOOL_VERSIONS  := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; \
                          $(PNR_EXE) -version 2>&1 | head -1; \
                          $(EQUIV_EXE) --version 2>&1 | head -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_INPUTS   := $(SYNTH_SCRIPT) tools/tools.mk

# $(call run_synth,LOG)
run_synth       = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1) 2>&1

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

HOOK_DIR       := tools/hooks
PNR_INPUTS     := tools/tools.mk $(wildcard $(HOOK_DIR)/*.tcl)

# $(call run_pnr,SCRIPT,LOG)
run_pnr         = HOOK_DIR=$(abspath $(HOOK_DIR)) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash \
                  -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_JOB      := tools/eqcheck.job
EQUIV_INPUTS   := $(EQUIV_JOB) tools/strip_ports.py tools/tools.mk

# Templates of a level with several clocks, without and with named resets
RELEASE_EQUIV_JOB       := tools/eqcheck_clocks.job
RELEASE_EQUIV_RESET_JOB := tools/eqcheck_clocks_reset.job

# The checker's verdict line, and its lines of a difference and of a refusal
EQUIV_VERDICT           := Verdict
EQUIV_DIFFERENCE        := Found difference for PO
EQUIV_NOT_EQUAL         := Verdict: NOT-EQUIVALENT (exit 1)

# $(call run_reference,TOP,LIBS,REMOVED_PORTS,OUT,SOURCE,LIBRARY_DIR,LOG)
run_reference   = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(2)) \
                  $(addprefix --remove-port ,$(3)) -y $(6) --threads $(EQUIV_THREADS) \
                  -o $(4) $(5) > $(7) 2>&1

# $(call write_equiv_job,FOLDER,TOP,LIBS,CLOCKS)
write_equiv_job = sed -e "s|@TOP@|$(2)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
                  -e "s|@LIBS@|$$(printf "'%s', " $(3) | sed 's/, $$//')|" \
                  -e "s|@CLOCKS@|$$(printf "'%s', " $(4) | sed 's/, $$//')|" \
                  $(EQUIV_JOB) > $(1)/job.yaml

# $(call run_equiv,FOLDER,LOG): the checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder on files one below.
run_equiv       = cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > $(2) 2>&1

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
