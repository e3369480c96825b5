# ============================================================================
# release_equiv.mk: the fixed top of release 1.3 proved equal to its RTL
# ============================================================================

# make release-equivalence proves the top netlist of release 1.3, the 1.2
# layout with the metal-only CMD_REFUSED fix, equal to its RTL at revision
# 3, both from the tree that make release-1.3 unpacks from its commit, with
# scan held off (scan_en 0, scan_out taken off both sides) and the slice a
# black box compared at its pins, as the top's flow treats it. Only exit 0
# of the checker passes; no answer (exit 2) fails like a difference.
#
# make release-equivalence-broken runs the same job, with the resets named
# (see below), on a copy with one connection of the fix left out, and
# passes only when the checker finds the difference at
# RELEASE_EQUIV_BROKEN_POINT (exit 1, its verdict and that point).
#
# RELEASE_EQUIV_NETLIST names the netlist, by default the release's own.
# On the preview of the fixed top the proof took 6 s of the checker (18 s
# with the reference and the hints), the broken copy 1120 s; the release
# 1.2 top fails the proof (a difference at tdo, the revision in IDCODE).

RELEASE_EQUIV_NETLIST      ?= $(RELEASE_1_3_LAYOUT)/$(TOP)/8_final.v
RELEASE_EQUIV_RTL          := $(RELEASE_1_3_TREE)/rtl
RELEASE_EQUIV_SDC          := $(RELEASE_1_3_TREE)/$($(TOP)_SDC)
RELEASE_EQUIV_DIR          := $(BUILD)/release_equiv
RELEASE_EQUIV_CLOCKS       := clk hclk tck

# The register of the fix is a spare flop whose state is u_regs.cmd_refused
# in true polarity (QN is !cmd_refused). The checker leaves registers free
# in this job, so names enter no claim, but its hints pair registers by
# instance name, and without a partner for the new register the search ends
# with no answer. The proof's COPY of the netlist therefore gives the spare
# flop the instance name that synthesis gives the RTL register
# (u_regs.cmd_refused$_DFFE_PP_ in the register record). The netlist itself
# is not changed.
RELEASE_EQUIV_RENAME       := spare_g14_dffr_0=u_regs.cmd_refused

# The broken copy keeps the register's read out of the status word: the B
# pin of the AOI21 takes the group's tie-low net in place of the flop's QN,
# so that every STATUS read sets bit 12.
RELEASE_EQUIV_BROKEN       := spare_g14_aoi21_0.B=spare_g14_low
RELEASE_EQUIV_BROKEN_POINT := ahb_hrdata[12]

# Without a reset the golden may power up in whatever state serves, and the
# checker gave no answer on the broken copy (exit 2 after 624 s): to show a
# difference it has to start from a known state, so the broken job names
# the resets of all three domains. A difference after them is a difference
# of the job without them too.
RELEASE_EQUIV_RESET        := rst_n: 0, trst_n: 0, hresetn: 0
RELEASE_EQUIV_RESET_CYCLES := 3

RELEASE_EQUIV_INPUTS       := $(EQUIV_INPUTS) $(RELEASE_EQUIV_JOB) $(RELEASE_EQUIV_RESET_JOB) \
                              tests/release_equiv.mk tests/release_equiv_netlist.py

# ----------------------------------------------------------------------------
# Reference and hints
# ----------------------------------------------------------------------------

# The reference of the RTL, with the slice a black box and scan_out removed
$(RELEASE_EQUIV_DIR)/reference/ref.v: $(RELEASE_1_3_DIR)/commit.txt $(RELEASE_EQUIV_INPUTS)
	@echo "== $(TOP) release equivalence reference"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call run_reference,$(TOP),$(KIT_LIBS),scan_out,$@,$(addprefix --blackbox ,$($(TOP)_BLACKBOXES)) $(RELEASE_EQUIV_RTL)/$(TOP).sv,$(RELEASE_EQUIV_RTL),$(@D)/reference.log) \
	  || { tail -20 $(@D)/reference.log; exit 1; }

# The hints are the stages of a synthesis of the same RTL, as in the flow,
# but with the slice left a black box module, so that the stages define it
# and no view of the slice is needed. The checker believes nothing in them;
# the released netlist came from the synthesis of release 1.2, whose stages
# lack the new register, and with them the search ends with no answer.
$(RELEASE_EQUIV_DIR)/synth/$(TOP).v: $(RELEASE_1_3_DIR)/commit.txt $(SYNTH_INPUTS) flow/kit.tcl
	@echo "== $(TOP) release equivalence hints (synthesis)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(@D)) SYNTH_SDC=$(RELEASE_EQUIV_SDC) \
	  SYNTH_RTL=$(RELEASE_EQUIV_RTL)/$(TOP).sv SYNTH_LIBRARY_DIR=$(RELEASE_EQUIV_RTL) SYNTH_BLACKBOXES="$($(TOP)_BLACKBOXES)" \
	  SYNTH_PARAMETERS="" SYNTH_MACRO_LIBS="" SYNTH_MACRO_LEFS="" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(call run_synth,$(RELEASE_EQUIV_DIR)/synth.log) || { tail -20 $(RELEASE_EQUIV_DIR)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# $(call release_equiv_inputs,FOLDER,EDITS): the job's inputs in FOLDER/in,
# the netlist stripped of scan_out, then renamed, then edited by EDITS
define release_equiv_inputs
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(RELEASE_EQUIV_DIR)/reference/ref.v $(RELEASE_EQUIV_DIR)/reference/ref.v.boxes $(1)/in/
	@cp -r $(RELEASE_EQUIV_DIR)/synth/stages $(1)/in/stages
	@$(PYTHON) tools/strip_ports.py $(RELEASE_EQUIV_NETLIST) $(1)/stripped.v $(TOP) scan_out
	@$(PYTHON) tests/release_equiv_netlist.py $(1)/stripped.v $(1)/in/net.v \
	  --record $(RELEASE_EQUIV_DIR)/synth/registers.tsv --rename $(RELEASE_EQUIV_RENAME) $(2) \
	  > $(1)/netlist.log || exit 1
	@rm $(1)/stripped.v
	@sed 's/^/   /' $(1)/netlist.log
endef

RELEASE_EQUIV_PREREQUISITES := $(RELEASE_EQUIV_NETLIST) $(RELEASE_EQUIV_DIR)/reference/ref.v \
  $(RELEASE_EQUIV_DIR)/synth/$(TOP).v $(RELEASE_EQUIV_INPUTS)

.PHONY: release-equivalence release-equivalence-broken

# write_equiv_job fills the template that EQUIV_JOB names; the targets name
# the template for several clocks instead of the level's own.
release-equivalence: EQUIV_JOB := $(RELEASE_EQUIV_JOB)
release-equivalence: $(RELEASE_EQUIV_PREREQUISITES)
	@echo "== $(TOP) release equivalence of $(RELEASE_EQUIV_NETLIST)"
	$(call release_equiv_inputs,$(RELEASE_EQUIV_DIR)/proof,)
	@$(call write_equiv_job,$(RELEASE_EQUIV_DIR)/proof,$(TOP),$(KIT_LIBS),$(RELEASE_EQUIV_CLOCKS))
	@start=$$(date +%s); \
	  ( $(call run_equiv,$(RELEASE_EQUIV_DIR)/proof,$(abspath $(RELEASE_EQUIV_DIR))/proof/equiv.log) ); status=$$?; \
	  grep -h '$(EQUIV_VERDICT)' $(RELEASE_EQUIV_DIR)/proof/equiv.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	  echo "release-equivalence: checker exit $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] || { echo "release-equivalence: FAILED, only exit 0 passes"; exit 1; }
	@echo "release-equivalence: PASSED"

release-equivalence-broken: EQUIV_JOB := $(RELEASE_EQUIV_RESET_JOB)
release-equivalence-broken: $(RELEASE_EQUIV_PREREQUISITES)
	@echo "== $(TOP) release equivalence of a broken copy of $(RELEASE_EQUIV_NETLIST)"
	$(call release_equiv_inputs,$(RELEASE_EQUIV_DIR)/broken,--connect $(RELEASE_EQUIV_BROKEN))
	@$(call write_equiv_job,$(RELEASE_EQUIV_DIR)/broken,$(TOP),$(KIT_LIBS),$(RELEASE_EQUIV_CLOCKS))
	@sed -i -e "s|@RESET@|$(RELEASE_EQUIV_RESET)|" -e "s|@RESET_CYCLES@|$(RELEASE_EQUIV_RESET_CYCLES)|" \
	  $(RELEASE_EQUIV_DIR)/broken/job.yaml
	@start=$$(date +%s); \
	  ( $(call run_equiv,$(RELEASE_EQUIV_DIR)/broken,$(abspath $(RELEASE_EQUIV_DIR))/broken/equiv.log) ); status=$$?; \
	  grep -h -e '$(EQUIV_VERDICT)' -e '$(EQUIV_DIFFERENCE)' $(RELEASE_EQUIV_DIR)/broken/equiv.log \
	    | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	  echo "release-equivalence-broken: checker exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 1 ] && grep -qF '$(EQUIV_NOT_EQUAL)' $(RELEASE_EQUIV_DIR)/broken/equiv.log \
	     && grep -qF '$(EQUIV_DIFFERENCE): $(RELEASE_EQUIV_BROKEN_POINT) ' $(RELEASE_EQUIV_DIR)/broken/equiv.log; then \
	    echo "release-equivalence-broken: PASSED, the proof fails at $(RELEASE_EQUIV_BROKEN_POINT) as it must"; \
	  else \
	    echo "release-equivalence-broken: FAILED, the checker did not show the difference at $(RELEASE_EQUIV_BROKEN_POINT)"; \
	    exit 1; \
	  fi
