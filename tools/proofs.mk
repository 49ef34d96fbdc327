# ============================================================================
# proofs.mk
# Mutant proofs run by the equivalence checker
# ============================================================================

# The checker takes no RTL as candidate, so the mutated copy is synthesized
# first and compared with the reference of the unchanged RTL. Mutant 91
# keeps every register but differs in cur_nkm1 while no query runs, so the
# registers cannot be paired and the proof starts from a reset. Mutant 92
# has no register, and its SRAM macro is a library cell that the checker
# compares at its pins, with scan_mode held at 0 as in function mode.
# Mutants 11, 17, 21, 94 and 99 are beyond it, since a job holds inputs
# only at constants and 21 and 99 were left undecided
# (tools/logs/mutant_proofs_eqcheck.txt), and run in the open model checker.

PROOF_EQ_LIBS   = $(SS_LIBS)

# Claims of the jobs
PROOF_EQ_RESET := mode: reset|reset: {rst_n: 0}|reset_cycles: 1
PROOF_EQ_SCAN  := registers: paired|constants: {scan_mode: 0}
PROOF_EQ_FREE  := registers: paired

# $(call mutant_equivalence,FOLDER,PATCHES,EXPECTED_EXIT,TOP,SOURCE,CLAIM)
# CLAIM holds the job's lines, separated by |.
define mutant_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(5) $(1)/in/mutant.sv
	@for patch in $(2); do \
	  patch -s --fuzz=0 -r - $(1)/in/mutant.sv $$patch || exit 2; done
	@cd $(1) && gatesyn --top $(4) $(foreach lib,$(PROOF_EQ_LIBS),--lib $(lib)) --same-polarity \
	    --stages in/stages -o in/net.v in/mutant.sv > synth.log 2>&1 || { tail -3 synth.log; exit 2; }
	@cd $(1) && $(REFERENCE) --top $(4) --lib "$(PROOF_EQ_LIBS)" --ignore-assertions \
	    -o in/ref.v --findings in/ref.found $(abspath $(5)) > ref.log 2>&1 \
	  || { tail -3 $(1)/ref.log; exit 2; }
	@touch $(1)/in/ref.v.boxes
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(4)'"; \
	   echo "verilog_design2_top: '$(4)'"; \
	   echo "liberty_files: [$(call quoted_list,$(PROOF_EQ_LIBS))]"; \
	   echo "$(6)" | tr '|' '\n'; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: 4"; \
	   echo "budget_wall_s: 600"; } > $(1)/job.yaml
	@cd $$(realpath $(1)) && start=$$(date +%s); \
	  timeout --kill-after=30 900 $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -m1 -o 'Verdict: .*' eqcheck.log | cut -c1-160; \
	  echo "$(notdir $(1)): exit $$status in $$(( $$(date +%s) - start )) s, expected $(3)"; \
	  [ $$status -eq $(3) ]
endef
