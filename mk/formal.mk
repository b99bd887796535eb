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
ARBITER_MUTANTS     := short_east_window eligible_one_pick depth_short_window \
                       depth_zero second_ignored shared_pointer short_patience

# One task of the miter, run in the case folder $(1) that holds the arbiter
# under test, because sby reads its files from the folder it starts in. The
# exit code of sby is left in status (0 pass, 2 fail, any other value an
# unknown result, a timeout or an error).
arbiter_sby = (cd $(1) && sby -f -d $(2) rob_release_arbiter_equiv.sby $(2)) > $(1)/$(2).log 2>&1; \
  status=$$?; \
  grep -E 'summary: +(engine_0|failed|successful)|DONE' $(1)/$(2).log

.PHONY: arbiter-equiv
arbiter-equiv:
	rm -rf $(ARBITER_PROOF_DIR) $(addprefix $(FORMAL_DIR)/arbiter_,$(ARBITER_MUTANTS))
	mkdir -p $(ARBITER_PROOF_DIR)

# k-induction against the committed arbiter
	cp $(ARBITER_EQUIV_FILES) rtl/rob_release_arbiter.sv $(ARBITER_PROOF_DIR)/
	@$(call arbiter_sby,$(ARBITER_PROOF_DIR),prove); \
	test $$status -eq 0 || { echo "arbiter-equiv: proof did not pass (sby exit $$status)"; exit 1; }

# Each mutant (the east eligibility window cut to two markers, an eligibility
# threshold one line high, a depth that misses one marker, empty slices in
# the deepest set, the second set never taken, one pointer for the fair
# round robin, a patience of one pick) must fail the proof, and a BMC on the
# outputs alone must show a port that differs.
	@for mutant in $(ARBITER_MUTANTS); do \
	  dir=$(FORMAL_DIR)/arbiter_$$mutant; \
	  mkdir -p $$dir; \
	  cp $(ARBITER_EQUIV_FILES) $$dir/; \
	  sed -f formal/$$mutant.sed rtl/rob_release_arbiter.sv > $$dir/rob_release_arbiter.sv; \
	  if cmp -s rtl/rob_release_arbiter.sv $$dir/rob_release_arbiter.sv; then \
	    echo "arbiter-equiv: $$mutant.sed changed nothing"; exit 1; fi; \
	  $(call arbiter_sby,$$dir,prove); \
	  test $$status -eq 2 || { echo "arbiter-equiv: $$mutant did not fail the proof (sby exit $$status)"; exit 1; }; \
	  $(call arbiter_sby,$$dir,outputs); \
	  test $$status -eq 2 || { echo "arbiter-equiv: $$mutant did not fail at the outputs (sby exit $$status)"; exit 1; }; \
	  grep -Eq 'failed assertion rob_release_arbiter_equiv\.a_(rel_grant|slot_old|drain_pipe) ' $$dir/outputs.log \
	    || { echo "arbiter-equiv: $$mutant failed, but not at an output"; exit 1; }; \
	done

	@echo "arbiter-equiv: PASS, the proof passed and every mutant failed as expected"
