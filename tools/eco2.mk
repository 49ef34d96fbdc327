# ============================================================================
# eco2.mk
# Equivalence of ECO 2's final top with the patched RTL
# ============================================================================

# The ECO's final netlist, scan outputs dropped and the spare register
# under its RTL name, against the patched RTL. Every clock of the top is
# listed, with scan and test mode held off and both resets applied at the
# start. make eco2-equiv-bad gives release 2.1's final netlist instead,
# which must be found different.

ECO2_EQUIV       := $(ECO2_BUILD)/equivalence
ECO2_EQUIV_LIBS  := $(SS_LIBS) $(abspath $(TOP_SYNTH_HEAD_VIEW))
ECO2_EQUIV_CLOCKS := clk ring_clk scan_clk_top scan_clk_h0 scan_clk_h1 scan_clk_h2 scan_clk_h3

.PHONY: eco2-equiv eco2-equiv-bad

# $(call eco2_equivalence,FOLDER,NETLIST)
define eco2_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	tclsh tools/drop_outputs.tcl $(2) $(1)/in/dropped.v scan_out
	$(PYTHON) eco/eco2/proof_copy.py $(ECO2_EDITS) $(1)/in/dropped.v $(1)/in/net.v
	rm $(1)/in/dropped.v
	cp -r $(ECO2_BUILD)/synth/stages $(1)/in/stages
	cd $(1) && $(REFERENCE) --top tae_top --lib "$(ECO2_EQUIV_LIBS)" --remove-port scan_out \
	    -o in/ref.v --findings in/ref.found $(abspath $(ECO2_SOURCES)) > ref.log 2>&1
	@touch $(1)/in/ref.v.boxes
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'tae_top'"; \
	   echo "verilog_design2_top: 'tae_top'"; \
	   echo "liberty_files: [$(call quoted_list,$(ECO2_EQUIV_LIBS))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call quoted_list,$(ECO2_EQUIV_CLOCKS))]"; \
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
eco2-equiv: $(ECO2_FINAL)/tae_top.v $(ECO2_NETLIST)
	$(call eco2_equivalence,$(ECO2_EQUIV)/final,$(ECO2_FINAL)/tae_top.v)
	@[ "$$(cat $(ECO2_EQUIV)/final/status)" = 0 ]

# Release 2.1's top has the spare flop with its inputs tied, so the proof
# must find a difference (exit 1), not merely give no answer.
eco2-equiv-bad: $(ECO2_START)/tae_top.v $(ECO2_NETLIST)
	$(call eco2_equivalence,$(ECO2_EQUIV)/start,$(ECO2_START)/tae_top.v)
	@[ "$$(cat $(ECO2_EQUIV)/start/status)" = 1 ] || { echo "release 2.1's top was not found different"; exit 1; }
	@echo "release 2.1's top differs from the patched RTL, as it must"
