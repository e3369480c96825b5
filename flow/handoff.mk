# ============================================================================
# handoff.mk: views and files for chip integration
# ============================================================================

HANDOFF := $(BUILD)/handoff
HANDOFF_FILES = $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,\
  6_final.gds 8_final.v 8_final.spef 8_final.sdc $(level).lef $(level)_ss.lib $(level)_tt.lib $(level)_ff.lib))

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF)
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/8_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/8_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $(BUILD)/$$level/8_final.sdc $(HANDOFF)/$$level/$$level.sdc; \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_*.lib $(HANDOFF)/$$level/; \
	done
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off in $(HANDOFF): $$(find $(HANDOFF) -type f | wc -l) files"

