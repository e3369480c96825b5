# ============================================================================
# test_note.mk: test note tables from the build results
# ============================================================================

TEST_NOTE_DIR          := doc/test_note
TEST_NOTE_WORK         := $(BUILD)/test_note
TEST_NOTE_BIST         ?= $(BUILD)/bist_final/run.log
TEST_NOTE_BIST_BROKEN  ?= $(BUILD)/bist_final_broken/run.log
TEST_NOTE_SHIFT        ?= $(BUILD)/scan_shift/run.log
TEST_NOTE_SHIFT_BROKEN ?= $(BUILD)/scan_shift_broken/run.log

TEST_NOTE := $(PYTHON) scripts/test_note.py --build $(LAYOUT) \
  --bist $(TEST_NOTE_BIST) --bist-broken $(TEST_NOTE_BIST_BROKEN) \
  --shift $(TEST_NOTE_SHIFT) --shift-broken $(TEST_NOTE_SHIFT_BROKEN)

.PHONY: test-note test-note-broken

# The logs must come from bist-final, bist-final-broken, scan-shift-check
# and scan-shift-broken on the present build. The script stops on a log
# older than the netlists it names, and writes nothing.
test-note: scripts/test_note.py
	@echo "== test note tables from $(LAYOUT)"
	@$(TEST_NOTE) --out $(TEST_NOTE_DIR)

# Each bad chain table or scan order report must stop the script with exit 1
# and its own message. The bad report holds one run whose first flop is in
# no chain.
test-note-broken: scripts/test_note.py
	@echo "== test note script on bad chain tables"
	@mkdir -p $(TEST_NOTE_WORK)/bad
	@awk '!/^#/ && $$1 == 5 { at = index($$0, $$2); $$0 = substr($$0, 1, at - 1) "x" substr($$0, at) } 1' \
	  $(LAYOUT)/rneq_top/scan_chains.txt > $(TEST_NOTE_WORK)/bad/unparsable.txt
	@awk '!/^#/ && $$1 == 5 { at = index($$0, $$8); $$0 = substr($$0, 1, at - 1) "moved_" substr($$0, at) } 1' \
	  $(LAYOUT)/rneq_top/scan_chains.txt > $(TEST_NOTE_WORK)/bad/wrong_first.txt
	@awk '!/^#/ && $$1 == 5 { print "# rneq_top scan runs ordered by clock leaf"; \
	  printf "  moved_%s %s 2 10.0 10.0 0 0\n", $$8, $$8; \
	  print "# runs 1, reordered 0, leaf changes 0 -> 0, wire 10.0 -> 10.0 um" }' \
	  $(LAYOUT)/rneq_top/scan_chains.txt > $(TEST_NOTE_WORK)/bad/stray_run.txt
	@for case in unparsable:--top-chains:'unparsable line' wrong_first:--top-chains:'chain 5 first: chain table gives' \
	  missing:--top-chains:'missing input' stray_run:--top-order:'matches no chain'; do \
	  name=$${case%%:*}; rest=$${case#*:}; option=$${rest%%:*}; expected=$${rest#*:}; \
	  $(TEST_NOTE) $$option $(TEST_NOTE_WORK)/bad/$$name.txt --out $(TEST_NOTE_WORK)/bad/out \
	    > $(TEST_NOTE_WORK)/bad/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$expected" $(TEST_NOTE_WORK)/bad/$$name.log; then \
	    echo "$$name: stopped with exit 1, as it must"; \
	  else cat $(TEST_NOTE_WORK)/bad/$$name.log; echo "$$name: script gave $$status"; exit 1; fi; \
	done
	@test ! -e $(TEST_NOTE_WORK)/bad/out || { echo "the script wrote tables from a bad input"; exit 1; }
