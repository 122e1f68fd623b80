# ==============================================================================
# proofs.mk : formal proofs of the mutant survivors
# ==============================================================================

PROOF_DIR     ?= build/proofs
PROOF_TIMEOUT ?= 600

.PHONY: proofs proof-kind fault-kind proof-first fault-first

proofs: proof-kind fault-kind proof-first fault-first

# ------------------------------------------------------------------------------
# One task of a proof: $(call prove,SBY,TASK,NAME)
# ------------------------------------------------------------------------------
# The verdict is read from the status file. A proof passes only on PASS, so an
# undecided proof, an error, a time-out or a missing status fails it.
prove = rm -rf $(PROOF_DIR)/$(3) && mkdir -p $(PROOF_DIR) && \
    ( cd tests/proofs && timeout $(PROOF_TIMEOUT) sby -f -d $(abspath $(PROOF_DIR))/$(3) $(1) $(2) ) \
        > $(PROOF_DIR)/$(3).log 2>&1; \
    verdict=$$(cut -d' ' -f1 $(PROOF_DIR)/$(3)/status 2>/dev/null); \
    echo "$(3): $${verdict:-no verdict}"

# A fault task passes when its proof fails on the named assertion:
# $(call expect_fail,NAME,ASSERTION)
expect_fail = test "$$verdict" = FAIL && grep -q "failed assertion .*$(2)" $(PROOF_DIR)/$(1).log \
    || { tail -5 $(PROOF_DIR)/$(1).log; echo "FAIL $(1): no counterexample on $(2)"; exit 1; }

expect_pass = test "$$verdict" = PASS || { tail -5 $(PROOF_DIR)/$(1).log; echo "FAIL $(1)"; exit 1; }

# ------------------------------------------------------------------------------
# run_enc: token kind without reset
# ------------------------------------------------------------------------------
proof-kind:
	@$(call prove,run_enc_kind.sby,proof,kind_proof); $(call expect_pass,kind_proof)

fault-kind:
	@$(call prove,run_enc_kind.sby,fault,kind_fault); $(call expect_fail,kind_fault,a_kind_copy)

# ------------------------------------------------------------------------------
# labeler_match: first flag of pushed items
# ------------------------------------------------------------------------------
proof-first:
	@$(call prove,match_first.sby,proof,first_proof); $(call expect_pass,first_proof)

fault-first:
	@$(call prove,match_first.sby,fault,first_fault); $(call expect_fail,first_fault,a_first_set)
