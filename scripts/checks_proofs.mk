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

# Copies of the load intake and the output unit, likewise
$(PROOF_SOURCE)/head_load_plain.sv: rtl/head/head_load.sv $(PROOF_TESTS)/strip_assertions.sed
	@mkdir -p $(@D)
	sed -f $(PROOF_TESTS)/strip_assertions.sed $< > $@

$(PROOF_SOURCE)/head_load_mutant_%.sv: rtl/head/head_load.sv $(PROOF_TESTS)/mutant_%.patch \
                                       $(PROOF_TESTS)/strip_assertions.sed
	@mkdir -p $(@D)
	patch -s --fuzz=0 -r - -o - $< $(PROOF_TESTS)/mutant_$*.patch > $@.part
	sed -f $(PROOF_TESTS)/strip_assertions.sed -e 's/^module head_load (/module head_load_mutant (/' \
	    $@.part > $@ && rm $@.part

$(PROOF_SOURCE)/head_out_mutant_%.sv: rtl/head/head_out.sv $(PROOF_TESTS)/mutant_%.patch
	@mkdir -p $(@D)
	patch -s --fuzz=0 -r - -o - $< $(PROOF_TESTS)/mutant_$*.patch > $@.part
	sed 's/^module head_out (/module head_out_mutant (/' $@.part > $@ && rm $@.part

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
	  $(MAKE) --no-print-directory mutant-proof-92 || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-94 || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-99 || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-11 || failed=1; \
	  [ $$failed -eq 0 ]

mutant-proofs-bad:
	@failed=0; \
	  $(MAKE) --no-print-directory mutant-proof-17-bad || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-91-bad || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-21-bad || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-92-bad || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-94-bad || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-99-bad || failed=1; \
	  $(MAKE) --no-print-directory mutant-proof-11-bad || failed=1; \
	  [ $$failed -eq 0 ]

.PHONY: mutant-proof-17 mutant-proof-91 mutant-proof-21 mutant-proof-92 mutant-proof-94 \
        mutant-proof-99 mutant-proof-11 mutant-proof-17-bad mutant-proof-91-bad \
        mutant-proof-21-bad mutant-proof-92-bad mutant-proof-94-bad mutant-proof-99-bad \
        mutant-proof-11-bad

mutant-proof-17: $(PROOF_SOURCE)/clock_reset_mutant.sv
	$(call proof_run,17,proof,PASS)

# Mutant 91 is proved by the equivalence checker, from a reset.
mutant-proof-91: rtl/head/head_ctrl.sv $(PROOF_TESTS)/mutant_91.patch
	$(call mutant_equivalence,$(PROOF_BUILD)/91_equivalence,$(PROOF_TESTS)/mutant_91.patch,0,head_ctrl,rtl/head/head_ctrl.sv,$(PROOF_EQ_RESET))

mutant-proof-21: $(PROOF_SOURCE)/head_ctrl_plain.sv $(PROOF_SOURCE)/head_ctrl_mutant_21.sv
	$(call proof_run,21,proof,PASS)

# Bad inputs, each of which must end with a counterexample: 17 without the
# scan rule, 91 with cur_nkm1 also loaded while a query runs, and 21 with
# def_slot loaded from run_slot at the deferral.
mutant-proof-17-bad: $(PROOF_SOURCE)/clock_reset_mutant.sv
	$(call proof_run,17,bad,FAIL)

# The checker must find the difference (exit 1).
mutant-proof-91-bad: rtl/head/head_ctrl.sv $(PROOF_TESTS)/mutant_91.patch $(PROOF_TESTS)/mutant_91_bad.patch
	$(call mutant_equivalence,$(PROOF_BUILD)/91_bad_equivalence,$(PROOF_TESTS)/mutant_91.patch $(PROOF_TESTS)/mutant_91_bad.patch,1,head_ctrl,rtl/head/head_ctrl.sv,$(PROOF_EQ_RESET))

mutant-proof-21-bad: $(PROOF_SOURCE)/head_ctrl_plain.sv $(PROOF_SOURCE)/head_ctrl_mutant_21_bad.sv
	$(call proof_run,21,bad,FAIL)

# Mutant 92 of the partition is proved by the equivalence checker with
# scan_mode held at 0, as in function mode (interface specification,
# Section 1). Its bad input is the same job with scan_mode free.
mutant-proof-92: rtl/common/tae_sram_256x128.sv $(PROOF_TESTS)/mutant_92.patch
	$(call mutant_equivalence,$(PROOF_BUILD)/92_equivalence,$(PROOF_TESTS)/mutant_92.patch,0,tae_sram_256x128,rtl/common/tae_sram_256x128.sv,$(PROOF_EQ_SCAN))

mutant-proof-92-bad: rtl/common/tae_sram_256x128.sv $(PROOF_TESTS)/mutant_92.patch
	$(call mutant_equivalence,$(PROOF_BUILD)/92_bad_equivalence,$(PROOF_TESTS)/mutant_92.patch,1,tae_sram_256x128,rtl/common/tae_sram_256x128.sv,$(PROOF_EQ_FREE))

# Mutant 94 of the partition changes cur_nkm1 only where a start follows
# another query at once, which the row order keeps within one row. The
# proof runs the load intake and both controllers under that order, and
# its bad input drops the order.
mutant-proof-94: $(PROOF_SOURCE)/head_load_plain.sv $(PROOF_SOURCE)/head_ctrl_plain.sv \
                 $(PROOF_SOURCE)/head_ctrl_mutant_94.sv
	$(call proof_run,94,proof,PASS)

mutant-proof-94-bad: $(PROOF_SOURCE)/head_load_plain.sv $(PROOF_SOURCE)/head_ctrl_plain.sv \
                     $(PROOF_SOURCE)/head_ctrl_mutant_94.sv
	$(call proof_run,94,bad,FAIL)

# Mutant 99 of the top leaves the output state out of out_active, which
# ob_full covers in the controller. Its bad input holds out_active at 0.
mutant-proof-99: $(PROOF_SOURCE)/head_ctrl_plain.sv $(PROOF_SOURCE)/head_out_mutant_99.sv
	$(call proof_run,99,proof,PASS)

mutant-proof-99-bad: $(PROOF_SOURCE)/head_ctrl_plain.sv $(PROOF_SOURCE)/head_out_mutant_99_bad.sv
	$(call proof_run,99,bad,FAIL)

# Mutant 11 of the partition changes load_ready only in the first cycles
# after a reset, before the top can offer a beat. Its bad input lets a
# beat come at once.
mutant-proof-11: $(PROOF_SOURCE)/head_load_plain.sv $(PROOF_SOURCE)/head_load_mutant_11.sv
	$(call proof_run,11,proof,PASS)

mutant-proof-11-bad: $(PROOF_SOURCE)/head_load_plain.sv $(PROOF_SOURCE)/head_load_mutant_11.sv
	$(call proof_run,11,bad,FAIL)
