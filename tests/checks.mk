# ============================================================================
# checks.mk: simulations of the final netlists and floorplan cases
# ============================================================================

FINAL_NETLISTS := $(foreach level,$(LEVELS),$(LAYOUT)/$(level)/8_final.v)

# The final netlists are tested in the recipes and not listed as
# prerequisites, because their rules would run the router again whenever a
# stage stamp has changed.
define need_final_netlists
	@for netlist in $(FINAL_NETLISTS); do \
	  test -f $$netlist || { echo "missing $$netlist, the layout must be run first"; exit 1; }; \
	done
endef

.PHONY: reset-four-state reset-four-state-broken bist-final bist-final-broken

# The revision that the final netlists of the present sources read
REVISION := 5

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

reset-four-state: tests/reset_four_state.sh tests/reset_four_state_tb.sv sim/fakeram_256x64.v
	$(need_final_netlists)
	@echo "== four-state reset of the final netlists"
	@RESET_BUILD=$(LAYOUT) RESET_WORK=$(BUILD)/reset_four_state bash tests/reset_four_state.sh

# Without trst_n the TAP, test mode and every clock multiplexer stay X, so
# every output must fail, tdo and scan_out among them.
reset-four-state-broken: tests/reset_four_state.sh tests/reset_four_state_tb.sv sim/fakeram_256x64.v
	$(need_final_netlists)
	@echo "== four-state reset with trst_n never asserted"
	@RESET_BUILD=$(LAYOUT) RESET_WORK=$(BUILD)/reset_four_state_broken RESET_SKIP=trst_n \
	  bash tests/reset_four_state.sh > $(BUILD)/reset_four_state_broken.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^0 passed, 14 failed$$' $(BUILD)/reset_four_state_broken.log; then \
	    echo "every output is unknown without trst_n, as it must be"; \
	  else tail -5 $(BUILD)/reset_four_state_broken.log; \
	    echo "reset check gave $$status without trst_n"; exit 1; fi

# ----------------------------------------------------------------------------
# Memory BIST through the TAP
# ----------------------------------------------------------------------------

bist-final: tests/bist_final.sh tests/bist_final_tb.sv sim/fakeram_256x64.v
	$(need_final_netlists)
	@echo "== TAP BIST over twelve memories of the final netlists"
	@BIST_BUILD=$(LAYOUT) BIST_WORK=$(BUILD)/bist_final BIST_REVISION=$(REVISION) bash tests/bist_final.sh

# With the OR-write model March C- must fail on all twelve memories, seen
# both through the TAP and over AHB.
bist-final-broken: tests/bist_final.sh tests/bist_final_tb.sv tests/cases/fakeram_256x64_orwrite.v
	$(need_final_netlists)
	@echo "== TAP BIST with the OR-write memory model"
	@BIST_BUILD=$(LAYOUT) BIST_WORK=$(BUILD)/bist_final_broken BIST_REVISION=$(REVISION) \
	  BIST_SRAM_MODEL=tests/cases/fakeram_256x64_orwrite.v \
	  bash tests/bist_final.sh > $(BUILD)/bist_final_broken.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && \
	     grep -q '^TAP BIST_STATUS done 1 fail bits 111111111111$$' $(BUILD)/bist_final_broken.log && \
	     grep -q 'register 0fff0002$$' $(BUILD)/bist_final_broken.log; then \
	    echo "all twelve fail bits are set with the OR-write model, as they must be"; \
	  else tail -5 $(BUILD)/bist_final_broken.log; \
	    echo "BIST check gave $$status with the OR-write model"; exit 1; fi

# ----------------------------------------------------------------------------
# CMD_REFUSED (STATUS bit 12) and the revision
# ----------------------------------------------------------------------------

.PHONY: cmd-refused-final cmd-refused-broken

# The top of the present layout by default. The negative case reads the
# release 1.2 top, which lacks the register, from the release 1.3 tree.
CMD_REFUSED_TOP ?= $(LAYOUT)/rneq_top/8_final.v
CMD_REFUSED_BASE ?= $(RELEASE_1_3_BASE)/rneq_top/8_final.v

cmd-refused-final: tests/cmd_refused.sh tests/cmd_refused_tb.sv sim/fakeram_256x64.v
	@echo "== CMD_REFUSED and revision $(REVISION) on $(CMD_REFUSED_TOP)"
	@CMD_REFUSED_TOP=$(CMD_REFUSED_TOP) CMD_REFUSED_SLICE=$(LAYOUT)/rneq_slice/8_final.v CMD_REFUSED_REVISION=$(REVISION) \
	  CMD_REFUSED_WORK=$(BUILD)/cmd_refused/final bash tests/cmd_refused.sh

# The release 1.2 top has no CMD_REFUSED. Read at its own revision 2, so
# that CONFIG and IDCODE pass, exactly the three checks that expect the bit
# set must fail.
cmd-refused-broken: tests/cmd_refused.sh tests/cmd_refused_tb.sv sim/fakeram_256x64.v
	$(need_final_netlists)
	@echo "== CMD_REFUSED on the release 1.2 top, which lacks it"
	@mkdir -p $(BUILD)/cmd_refused
	@CMD_REFUSED_TOP=$(CMD_REFUSED_BASE) CMD_REFUSED_SLICE=$(LAYOUT)/rneq_slice/8_final.v \
	  CMD_REFUSED_REVISION=2 CMD_REFUSED_WORK=$(BUILD)/cmd_refused/broken \
	  bash tests/cmd_refused.sh > $(BUILD)/cmd_refused/broken.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^10 passed, 3 failed$$' $(BUILD)/cmd_refused/broken.log && \
	     grep -q '^STATUS after the refusal  *FAIL  read 00000000 error 0, CMD_REFUSED 0, expected 1$$' \
	       $(BUILD)/cmd_refused/broken.log && \
	     grep -q '^STATUS after the TRAIN  *FAIL  read 00000000 error 0, CMD_REFUSED 0, expected 1$$' \
	       $(BUILD)/cmd_refused/broken.log && \
	     grep -q '^AHB CONFIG  *PASS ' $(BUILD)/cmd_refused/broken.log && \
	     grep -q '^TAP IDCODE  *PASS ' $(BUILD)/cmd_refused/broken.log; then \
	    echo "CMD_REFUSED stays clear after refused commands on the release 1.2 top, as it must"; \
	  else tail -5 $(BUILD)/cmd_refused/broken.log; \
	    echo "CMD_REFUSED check gave $$status on the release 1.2 top"; exit 1; fi

# ----------------------------------------------------------------------------
# Spare cells in the floorplan check
# ----------------------------------------------------------------------------

# With spare group 0 taken out of the placed slice, the floorplan check must
# fail by its verdict (exit 1 and its closing line) and name the group.
# Python exits with 1 on a crash too, so the status alone proves nothing.
.PHONY: check-floorplan-spares-broken
check-floorplan-spares-broken: $(LAYOUT)/$(SLICE)/5_place.def tests/cases/remove_spare_group.py
	@mkdir -p $(BUILD)/floorplan_checks
	@$(PYTHON) tests/cases/remove_spare_group.py 0 $< $(BUILD)/floorplan_checks/spares_broken.def
	@$(CHECK_FLOORPLAN) --level $(SLICE) --def $(BUILD)/floorplan_checks/spares_broken.def \
	  --settings flow/$(SLICE).cfg.tcl > $(BUILD)/floorplan_checks/spares_broken.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^$(SLICE): [0-9]* checks failed$$' $(BUILD)/floorplan_checks/spares_broken.log && \
	     grep -q '^FAIL spare group 00 at ' $(BUILD)/floorplan_checks/spares_broken.log; then \
	    echo "DEF without spare group 0 rejected, as it must be"; \
	  else tail -5 $(BUILD)/floorplan_checks/spares_broken.log; \
	    echo "check gave $$status on the DEF without spare group 0"; exit 1; fi
