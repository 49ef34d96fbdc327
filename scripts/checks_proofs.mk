# ============================================================================
# checks_proofs.mk
# Equivalence proofs of the mutants that survive
# ============================================================================

include tools/proofs.mk

PROOF_BUILD  := build/proofs
PROOF_SOURCE := $(PROOF_BUILD)/source
PROOF_TESTS  := tests/proofs

# Outer limit on each run, above the timeout in each job
PROOF_WALL_S := 1500

.PHONY: mutant-proofs mutant-proofs-bad

# ----------------------------------------------------------------------------
# Mutated copies of the RTL
# ----------------------------------------------------------------------------

# patch discards its rejects (-r -) and fails on any hunk that does not apply
# exactly, so a change of the RTL under a patch stops the proof.
$(PROOF_SOURCE)/clock_reset_mutant.sv: rtl/top/clock_reset.sv $(PROOF_TESTS)/mutant_17.patch
	@mkdir -p $(@D)
	patch -s --fuzz=0 -r - -o - $< $(PROOF_TESTS)/mutant_17.patch > $@.part
	sed 's/^module clock_reset (/module clock_reset_mutant (/' $@.part > $@ && rm $@.part

# Copies of the query controller, all without the concurrent assertions
$(PROOF_SOURCE)/head_ctrl_plain.sv: rtl/head/head_ctrl.sv $(PROOF_TESTS)/strip_assertions.sed
	@mkdir -p $(@D)
	sed -f $(PROOF_TESTS)/strip_assertions.sed $< > $@

$(PROOF_SOURCE)/head_ctrl_mutant_%.sv: rtl/head/head_ctrl.sv $(PROOF_TESTS)/mutant_%.patch \
                                       $(PROOF_TESTS)/strip_assertions.sed
	@mkdir -p $(@D)
	patch -s --fuzz=0 -r - -o - $< $(PROOF_TESTS)/mutant_$*.patch > $@.part
	sed -f $(PROOF_TESTS)/strip_assertions.sed -e 's/^module head_ctrl (/module head_ctrl_mutant (/' \
	    $@.part > $@ && rm $@.part

# ----------------------------------------------------------------------------
# Proof runs
# ----------------------------------------------------------------------------

# $(call proof_run,MUTANT,TASK,VERDICT)
# A run passes only when the job's status file gives VERDICT. A time-out, an
# undecided induction, an error or a missing tool leaves another word or no
# file, and the run fails.
define proof_run
	@rm -rf $(PROOF_BUILD)/$(1)_$(2) && start=$$(date +%s); \
	  timeout --kill-after=30 $(PROOF_WALL_S) sby -f -d $(PROOF_BUILD)/$(1)_$(2) $(PROOF_TESTS)/mutant_$(1).sby $(2) \
	    > $(PROOF_BUILD)/$(1)_$(2).log 2>&1; \
	  verdict=$$(cut -d' ' -f1 $(PROOF_BUILD)/$(1)_$(2)/status 2>/dev/null); \
	  grep -E 'summary: (engine_|successful|  failed)' $(PROOF_BUILD)/$(1)_$(2).log | sed 's/^.*summary: /  /'; \
	  echo "mutant $(1) $(2): $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s, expected $(3)"; \
	  [ "$$verdict" = "$(3)" ]
endef

# The proofs run one after another, on four cores at most, and a failed
# one stops none of the others.
mutant-proofs:
	@failed=0; \
	  $(MAKE) --no-print-directory mutant-proof-17 || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-91 || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-21 || failed=1; \
	  [ $$failed -eq 0 ]

mutant-proofs-bad:
	@failed=0; \
	  $(MAKE) --no-print-directory mutant-proof-17-bad || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-91-bad || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-21-bad || failed=1; \
	  [ $$failed -eq 0 ]

.PHONY: mutant-proof-17 mutant-proof-91 mutant-proof-21 \
        mutant-proof-17-bad mutant-proof-91-bad mutant-proof-21-bad

mutant-proof-17: $(PROOF_SOURCE)/clock_reset_mutant.sv
	$(call proof_run,17,proof,PASS)

# Mutant 91 is proved by the equivalence checker, from a reset.
mutant-proof-91: rtl/head/head_ctrl.sv $(PROOF_TESTS)/mutant_91.patch
	$(call mutant_equivalence,$(PROOF_BUILD)/91_equivalence,$(PROOF_TESTS)/mutant_91.patch,0)

mutant-proof-21: $(PROOF_SOURCE)/head_ctrl_plain.sv $(PROOF_SOURCE)/head_ctrl_mutant_21.sv
	$(call proof_run,21,proof,PASS)

# Bad inputs, each of which must end with a counterexample: 17 without the
# scan rule, 91 with cur_nkm1 also loaded while a query runs, and 21 with
# def_slot loaded from run_slot at the deferral.
mutant-proof-17-bad: $(PROOF_SOURCE)/clock_reset_mutant.sv
	$(call proof_run,17,bad,FAIL)

# The checker must find the difference (exit 1).
mutant-proof-91-bad: rtl/head/head_ctrl.sv $(PROOF_TESTS)/mutant_91.patch $(PROOF_TESTS)/mutant_91_bad.patch
	$(call mutant_equivalence,$(PROOF_BUILD)/91_bad_equivalence,$(PROOF_TESTS)/mutant_91.patch $(PROOF_TESTS)/mutant_91_bad.patch,1)

mutant-proof-21-bad: $(PROOF_SOURCE)/head_ctrl_plain.sv $(PROOF_SOURCE)/head_ctrl_mutant_21_bad.sv
	$(call proof_run,21,bad,FAIL)
