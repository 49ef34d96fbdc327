# ============================================================================
# top_equiv.mk
# Equivalence of the top's final netlist with the RTL
# ============================================================================

# The final netlist, scan outputs dropped, against the RTL. Every clock of
# the top is listed, with scan and test mode held off and both resets
# applied at the start. make top-equiv-bad gives a reference from the RTL
# with bit 0 of the engine identifier inverted (tests/bad/engine_id.patch),
# which must be found different. The RTL without the ROWS hold differs only
# after a row has completed, deeper than the checker searches, and gave no
# answer (exit 2), so it serves the crossing run alone.

TOP_EQUIV        := build/tae_top/equivalence
TOP_EQUIV_LIBS   := $(SS_LIBS) $(abspath $(TOP_SYNTH_HEAD_VIEW))
TOP_EQUIV_CLOCKS := clk ring_clk scan_clk_top scan_clk_h0 scan_clk_h1 scan_clk_h2 scan_clk_h3
TOP_EQUIV_BAD    := build/tae_top/equivalence_bad_rtl

.PHONY: top-equiv top-equiv-bad

# $(call top_equivalence,FOLDER,NETLIST,SOURCES)
define top_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	tclsh tools/drop_outputs.tcl $(2) $(1)/in/net.v scan_out
	cp -r $(TOP_BUILD)/synth/stages $(1)/in/stages
	cd $(1) && $(REFERENCE) --top tae_top --lib "$(TOP_EQUIV_LIBS)" --remove-port scan_out \
	    -o in/ref.v --findings in/ref.found $(abspath $(3)) > ref.log 2>&1
	@touch $(1)/in/ref.v.boxes
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'tae_top'"; \
	   echo "verilog_design2_top: 'tae_top'"; \
	   echo "liberty_files: [$(call quoted_list,$(TOP_EQUIV_LIBS))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call quoted_list,$(TOP_EQUIV_CLOCKS))]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	   echo "reset_cycles: 3"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(NUM_CORES)"; \
	   echo "budget_wall_s: 1800"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	@grep -h 'Verdict' $(1)/eqcheck.log | cut -c1-400 || echo "no verdict in $(1)/eqcheck.log"
endef

# Only exit 0 is a proof.
top-equiv: $(TOP_FINAL)/tae_top.v $(TOP_NETLIST)
	$(call top_equivalence,$(TOP_EQUIV)/final,$(TOP_FINAL)/tae_top.v,$(TOP_SOURCES))
	@[ "$$(cat $(TOP_EQUIV)/final/status)" = 0 ]

# The proof must find a difference (exit 1), not merely give no answer.
top-equiv-bad: $(TOP_FINAL)/tae_top.v $(TOP_NETLIST) tests/bad/engine_id.patch
	@rm -rf $(TOP_EQUIV_BAD) && mkdir -p $(TOP_EQUIV_BAD)
	cp --parents $(TOP_SOURCES) $(TOP_EQUIV_BAD)/
	patch -d $(TOP_EQUIV_BAD) -p1 --fuzz=0 --no-backup-if-mismatch < tests/bad/engine_id.patch
	$(call top_equivalence,$(TOP_EQUIV)/bad,$(TOP_FINAL)/tae_top.v,$(addprefix $(TOP_EQUIV_BAD)/,$(TOP_SOURCES)))
	@[ "$$(cat $(TOP_EQUIV)/bad/status)" = 1 ] || { echo "the RTL with another identifier was not found different"; exit 1; }
	@echo "the RTL with another identifier differs from the final netlist, as it must"
