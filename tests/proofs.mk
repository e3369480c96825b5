# ============================================================================
# proofs.mk: induction proofs of the surviving mutants
# ============================================================================

.PHONY: mutant-proofs

# Every proof must pass and every negative control must fail, each within
# PROOF_LIMIT_S seconds (600 by default).
mutant-proofs: tests/mutant_proofs.sh tb/rneq_trainer_term.sby tb/rneq_trainer_term.sv \
               tb/rneq_slice_refresh.sby tb/rneq_slice_refresh.sv tb/rneq_proof_clock.v \
               tb/rneq_slice_weight15.sby tb/rneq_slice_bus_rules.sv tb/rneq_slice_feed.sv \
               tb/rneq_slice_unit1.sv tb/rneq_slice_step_pair.sv tb/rneq_slice_memory.v
	@echo "== mutant proofs and negative controls"
	@bash tests/mutant_proofs.sh
