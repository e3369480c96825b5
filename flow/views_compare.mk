# ============================================================================
# views_compare.mk: hand-off views held to those of release 1.3
# ============================================================================

# The chip takes the present hand-off in place of release 1.3 without a
# change to its floorplan, so each level's LEF, black box, pin table and
# pin-order file must equal those of release 1.3. The script exits 1 on a
# difference and 2 when a file is missing or not understood.

RELEASE_1_3_HANDOFF := $(RELEASE_1_3_TREE)/build/handoff
VIEWS_COMPARE_DIR   := $(BUILD)/views_compare
COMPARE_VIEWS        = $(PYTHON) scripts/compare_views.py
VIEWS_FILES         := .lef _blackbox.v _pins.txt .pins

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

.PHONY: views-compare views-compare-broken
views-compare:
	@status=0; for level in $(LEVELS); do \
	  echo "== $$level views against release 1.3"; \
	  $(COMPARE_VIEWS) --old $(RELEASE_1_3_HANDOFF)/$$level --new $(HANDOFF)/$$level --level $$level || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Seen to fail
# ----------------------------------------------------------------------------

# Copies of the release 1.3 top hand-off, each with one change, are held to
# the unchanged release. Only exit 1 naming the changed pin or port passes.
VIEWS_BROKEN_PIN   := ahb_haddr[0]
VIEWS_BROKEN_LAYER := M5
VIEWS_BROKEN_PITCH := 0.048

# $(call expect_view_difference,CASE,FOLDER,NAME)
expect_view_difference = $(COMPARE_VIEWS) --old $(RELEASE_1_3_HANDOFF)/$(TOP) --new $(2) --level $(TOP) \
  > $(2).log 2>&1; status=$$?; cat $(2).log; \
  if [ $$status -eq 1 ] && grep -q -F -e '$(3)' $(2).log; then echo "$(1): rejected, as it must be"; \
  else echo "$(1): not rejected by name (status $$status, '$(3)' expected)"; exit 1; fi

views-compare-broken:
	@test -f $(RELEASE_1_3_HANDOFF)/$(TOP)/$(TOP).lef || { echo "no release 1.3 hand-off in $(RELEASE_1_3_HANDOFF)"; exit 1; }
	@rm -rf $(VIEWS_COMPARE_DIR) && mkdir -p $(VIEWS_COMPARE_DIR)/pin $(VIEWS_COMPARE_DIR)/port
	@for case in pin port; do \
	  cp $(addprefix $(RELEASE_1_3_HANDOFF)/$(TOP)/$(TOP),$(VIEWS_FILES)) $(VIEWS_COMPARE_DIR)/$$case/; done

	@echo "== top LEF with $(VIEWS_BROKEN_PIN) one $(VIEWS_BROKEN_LAYER) track ($(VIEWS_BROKEN_PITCH) um) east"
	@awk -v pin='$(VIEWS_BROKEN_PIN)' -v layer=$(VIEWS_BROKEN_LAYER) -v step=$(VIEWS_BROKEN_PITCH) \
	  '$$1 == "PIN" { name = $$2 } $$1 == "LAYER" { current = $$2 } \
	   name == pin && current == layer && $$1 == "RECT" && !moved \
	   { $$2 += step; $$4 += step; moved = 1; $$0 = "        " $$0 } { print } END { exit !moved }' \
	  $(RELEASE_1_3_HANDOFF)/$(TOP)/$(TOP).lef > $(VIEWS_COMPARE_DIR)/pin/$(TOP).lef \
	  || { echo "no $(VIEWS_BROKEN_LAYER) shape of $(VIEWS_BROKEN_PIN) to move"; exit 1; }
	@$(call expect_view_difference,moved pin,$(VIEWS_COMPARE_DIR)/pin,pin $(VIEWS_BROKEN_PIN):)

	@echo "== top black box with ahb_haddr 11 bits wide instead of 12"
	@sed -i 's/^\(  input  *\)\[11:0\]\(  *ahb_haddr,\)$$/\1[10:0]\2/' $(VIEWS_COMPARE_DIR)/port/$(TOP)_blackbox.v
	@! cmp -s $(RELEASE_1_3_HANDOFF)/$(TOP)/$(TOP)_blackbox.v $(VIEWS_COMPARE_DIR)/port/$(TOP)_blackbox.v \
	  || { echo "the narrowed copy equals the black box"; exit 1; }
	@$(call expect_view_difference,narrowed port,$(VIEWS_COMPARE_DIR)/port,port ahb_haddr:)
	@echo "every changed copy rejected"
