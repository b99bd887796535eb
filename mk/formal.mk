# ----------------------------------------------------------------------------
# formal.mk  equivalence proof of the release arbiter
# ----------------------------------------------------------------------------

FORMAL_DIR := $(BUILD)/formal

# ============================================================================
# Reference arbiter
# ============================================================================

# Rewrites the committed reference from git history. The check does not call
# it, so a checkout without that history can still run the proof.
.PHONY: arbiter-ref
arbiter-ref:
	formal/take_ref.sh > formal/rob_release_arbiter_ref.sv.new
	mv formal/rob_release_arbiter_ref.sv.new formal/rob_release_arbiter_ref.sv

# ============================================================================
# Arbiter equivalence
# ============================================================================

ARBITER_EQUIV_FILES := rtl/rob_pkg.sv formal/rob_release_arbiter_ref.sv \
                       formal/rob_release_arbiter_equiv.sv formal/rob_release_arbiter_equiv.sby
ARBITER_PROOF_DIR   := $(FORMAL_DIR)/arbiter_equiv
ARBITER_MUTANT_DIR  := $(FORMAL_DIR)/arbiter_short_east

# One task of the miter, run in the case folder $(1) that holds the arbiter
# under test, because sby reads its files from the folder it starts in. The
# exit code of sby is left in status (0 pass, 2 fail, any other value an
# unknown result, a timeout or an error).
arbiter_sby = (cd $(1) && sby -f -d $(2) rob_release_arbiter_equiv.sby $(2)) > $(1)/$(2).log 2>&1; \
  status=$$?; \
  grep -E 'summary: +(engine_0|failed|successful)|DONE' $(1)/$(2).log

.PHONY: arbiter-equiv
arbiter-equiv:
	rm -rf $(ARBITER_PROOF_DIR) $(ARBITER_MUTANT_DIR)
	mkdir -p $(ARBITER_PROOF_DIR) $(ARBITER_MUTANT_DIR)

# k-induction against the committed arbiter
	cp $(ARBITER_EQUIV_FILES) rtl/rob_release_arbiter.sv $(ARBITER_PROOF_DIR)/
	@$(call arbiter_sby,$(ARBITER_PROOF_DIR),prove); \
	test $$status -eq 0 || { echo "arbiter-equiv: proof did not pass (sby exit $$status)"; exit 1; }

# The east window cut to two markers must fail the proof, and a BMC on the
# outputs alone must show a port that differs.
	cp $(ARBITER_EQUIV_FILES) $(ARBITER_MUTANT_DIR)/
	sed -f formal/short_east_window.sed rtl/rob_release_arbiter.sv > $(ARBITER_MUTANT_DIR)/rob_release_arbiter.sv
	! cmp -s rtl/rob_release_arbiter.sv $(ARBITER_MUTANT_DIR)/rob_release_arbiter.sv
	@$(call arbiter_sby,$(ARBITER_MUTANT_DIR),prove); \
	test $$status -eq 2 || { echo "arbiter-equiv: short east window did not fail the proof (sby exit $$status)"; exit 1; }
	@$(call arbiter_sby,$(ARBITER_MUTANT_DIR),outputs); \
	test $$status -eq 2 || { echo "arbiter-equiv: short east window did not fail at the outputs (sby exit $$status)"; exit 1; }
	grep -Eq 'failed assertion rob_release_arbiter_equiv\.a_(rel_grant|slot_old|drain_pipe) ' $(ARBITER_MUTANT_DIR)/outputs.log

	@echo "arbiter-equiv: PASS, the proof passed and the short east window failed as expected"
