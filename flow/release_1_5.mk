# ============================================================================
# release_1_5.mk: layout sums of release 1.5
# ============================================================================

# Release 1.5 is the top laid out from the present sources on the slice of
# release 1.2. Its folder holds both levels under their names, as sign-off
# and the own checks read them. Its sums hold the layouts and views of both
# levels, so that a clean rebuild shows the same release.
RELEASE_1_5_DIR  := $(BUILD)/release_1.5
RELEASE_1_5_SUMS := release/1.5.sha256

.PHONY: release-1.5-layout
release-1.5-layout:
	@mkdir -p $(RELEASE_1_5_DIR)
	@ln -sfn $(abspath $(SLICE_LAYOUT)) $(RELEASE_1_5_DIR)/$(SLICE)
	@ln -sfn $(abspath $(BUILD)/$(TOP)) $(RELEASE_1_5_DIR)/$(TOP)

RELEASE_1_5_FILES = $(foreach level,$(LEVELS),\
  $(level).def=$(RELEASE_1_5_DIR)/$(level)/6_final.def $(level).gds=$(RELEASE_1_5_DIR)/$(level)/6_final.gds \
  $(level).lef=$(RELEASE_1_5_DIR)/$(level)/$(level).lef $(level)_ss.lib=$(RELEASE_1_5_DIR)/$(level)/$(level)_ss.lib \
  $(level)_tt.lib=$(RELEASE_1_5_DIR)/$(level)/$(level)_tt.lib $(level)_ff.lib=$(RELEASE_1_5_DIR)/$(level)/$(level)_ff.lib)

.PHONY: release-1.5-sums release-1.5-sums-write
release-1.5-sums:
	@test -f $(RELEASE_1_5_SUMS) || { echo "no $(RELEASE_1_5_SUMS): write it with make release-1.5-sums-write"; exit 1; }
	@mkdir -p $(RELEASE_1_5_DIR)
	@$(PYTHON) flow/layout_sums.py --check $(RELEASE_1_5_SUMS) $(RELEASE_1_5_FILES) > $(RELEASE_1_5_DIR)/sums.log 2>&1; \
	  status=$$?; grep '^layout_sums' $(BUILD)/release_1.5/sums.log; exit $$status

# Written once from the candidate's layouts, then committed
release-1.5-sums-write:
	@{ echo "# Release 1.5: layout sums, written by flow/layout_sums.py from make release-1.5-sums-write"; \
	  echo "# on 8 threads; the top is laid out from the present sources, the slice is release 1.2's."; } > $(RELEASE_1_5_SUMS)
	@$(PYTHON) flow/layout_sums.py $(RELEASE_1_5_FILES) >> $(RELEASE_1_5_SUMS)
	@cat $(RELEASE_1_5_SUMS)
