# ============================================================================
# release_1_3.mk: release 1.3, rebuilt and signed off from its own commit
# ============================================================================

# Release 1.3 (revision 3) is the release 1.2 layout with a metal-only fix
# of the top. The present sources carry revision 5 for the new base layers
# of release 1.5, so release 1.3 is no longer built from them: its RTL,
# scripts and sign-off configuration are unpacked from its commit into a
# tree of their own, and that tree's own make builds and checks it. Its
# base, release 1.2, is unpacked by the same make from the history, which
# the tree reads through GIT_DIR.

RELEASE_1_3_COMMIT := 91c877cfd02e2d15fc9091c7d4a371fc8ca6d1e2
RELEASE_1_3_DIR    := $(BUILD)/release_1.3
RELEASE_1_3_TREE   := $(RELEASE_1_3_DIR)/tree
# The release's layouts, as its own make leaves them
RELEASE_1_3_LAYOUT := $(RELEASE_1_3_TREE)/build/release
RELEASE_1_3_BASE   := $(RELEASE_1_3_TREE)/build/base/tree/build
RELEASE_1_3_JOBS   ?= $(JOBS)
JOBS               ?= 8

# The history of the checkout, for the tree's own unpacking of release 1.2
RELEASE_1_3_GIT = GIT_DIR=$$(git rev-parse --absolute-git-dir)

# The tree is unpacked again only when the commit changes; its own content
# stamps then decide what it rebuilds.
$(RELEASE_1_3_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_1_3_COMMIT)" ] || [ ! -d $(RELEASE_1_3_TREE) ]; then \
	  git cat-file -e $(RELEASE_1_3_COMMIT)^{commit} 2>/dev/null \
	    || { echo "the history lacks commit $(RELEASE_1_3_COMMIT) of release 1.3"; exit 1; }; \
	  rm -rf $(RELEASE_1_3_TREE) && mkdir -p $(RELEASE_1_3_TREE) && \
	  git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3_TREE) && \
	  echo "$(RELEASE_1_3_COMMIT)" > $@; \
	fi

# The layouts of both levels and the comparison with release/1.3.sha256 of
# that commit, whose make rebuilds and checks the 1.2 base on the way.
.PHONY: release-1.3
release-1.3: $(RELEASE_1_3_DIR)/commit.txt
	@echo "== release 1.3 from $(RELEASE_1_3_COMMIT)"
	@$(RELEASE_1_3_GIT) $(MAKE) -s -C $(RELEASE_1_3_TREE) base release-sums PYTHON=$(PYTHON) \
	  > $(RELEASE_1_3_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_1_3_DIR)/build.log; exit 1; }
	@grep -E '^(rneq_|sums|NOTE)' $(RELEASE_1_3_DIR)/build.log | tail -8 || true
	@echo "release 1.3 layouts match the sums of its commit"

# Release 1.3's whole sign-off as its commit defines it: the layouts, the
# sign-off command on both levels and its own checks. Its step lines and
# its count are repeated here; the step fails unless all of its steps pass.
.PHONY: release-1.3-signoff
release-1.3-signoff: $(RELEASE_1_3_DIR)/commit.txt
	@echo "== release 1.3 sign-off from $(RELEASE_1_3_COMMIT)"
	@$(RELEASE_1_3_GIT) JOBS=$(RELEASE_1_3_JOBS) $(MAKE) -s -C $(RELEASE_1_3_TREE) signoff PYTHON=$(PYTHON) \
	  > $(RELEASE_1_3_DIR)/signoff.log 2>&1; status=$$?; \
	  grep -E '^(-- |SIGNOFF|[0-9]+ passed)' $(RELEASE_1_3_DIR)/signoff.log; \
	  [ $$status -eq 0 ] && grep -q '^[0-9][0-9]* passed, 0 failed$$' $(RELEASE_1_3_DIR)/signoff.log

# Release 1.3's hand-off, which release 1.5's views are held to, from its
# own make on its layouts
.PHONY: release-1.3-handoff
release-1.3-handoff: $(RELEASE_1_3_DIR)/commit.txt
	@test -f $(RELEASE_1_3_LAYOUT)/$(TOP)/8_final.odb || { echo "run make release-1.3 first"; exit 1; }
	@echo "== release 1.3 hand-off from $(RELEASE_1_3_COMMIT)"
	@$(MAKE) -s -C $(RELEASE_1_3_TREE) handoff LAYOUT=build/release PYTHON=$(PYTHON) \
	  > $(RELEASE_1_3_DIR)/handoff.log 2>&1 || { tail -20 $(RELEASE_1_3_DIR)/handoff.log; exit 1; }
	@tail -1 $(RELEASE_1_3_DIR)/handoff.log

# Files of the release that checks of the present tree read
$(RELEASE_1_3_LAYOUT)/$(TOP)/8_final.v $(RELEASE_1_3_BASE)/$(TOP)/8_final.v:
	@$(MAKE) -s release-1.3 PYTHON=$(PYTHON)

# The test note's BIST and shift tables of release 1.3, from the logs of
# its sign-off run, written by the present script
.PHONY: test-note-1.3
test-note-1.3: scripts/test_note.py
	@echo "== test note tables of release 1.3"
	@cd $(RELEASE_1_3_TREE) && $(PYTHON) $(CURDIR)/scripts/test_note.py --build build/release \
	  --bist build/bist_final/run.log --bist-broken build/bist_final_broken/run.log \
	  --shift build/scan_shift/run.log --shift-broken build/scan_shift_broken/run.log \
	  --out $(CURDIR)/$(TEST_NOTE_DIR)
