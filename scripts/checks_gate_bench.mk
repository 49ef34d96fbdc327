# ============================================================================
# checks_gate_bench.mk
# Testbench runs on the final netlists of both levels
# ============================================================================

# The ring run and the core reset run (with the ROWS reads across core
# resets) on the top's and the partition's final netlists, at sign-off's
# period, in four states with the kit's cell models. Each must end in
# BENCH PASS.

.PHONY: gate-bench

GATE_BENCH        := build/gate_bench
GATE_BENCH_TESTS  ?= ring core_reset
GATE_BENCH_PERIOD := 0.9375

gate-bench: build/gate_cells/asap7_cells.v $(TOP_FINAL)/tae_top.v $(HEAD_FINAL)/tae_head.v
	@rm -rf $(GATE_BENCH) && mkdir -p $(GATE_BENCH)
	@status=0; for test in $(GATE_BENCH_TESTS); do \
	  folder=$(GATE_BENCH)/$$test; mkdir -p $$folder; \
	  { realpath $(GATE_CELLS) $(SRAM_MODEL) $(HEAD_FINAL)/tae_head.v $(TOP_FINAL)/tae_top.v; \
	    echo "+incdir+$$(realpath tb)"; \
	    for file in tae_tb_pkg.sv tae_ring_master.sv tae_scoreboard.sv tae_tb.sv; do realpath tb/$$file; done; \
	    echo "+test=$$test"; echo "+period_ns=$(GATE_BENCH_PERIOD)"; } > $$folder/files.f; \
	  $(call simulate_gates,$$folder/files.f,tae_tb,$$folder/sim.log); \
	  result=$$?; grep -E '^SUMMARY|BENCH (PASS|FAIL)|checks, [0-9]* failed|trials, window' $$folder/sim.log; \
	  if [ $$result -ne 0 ] || ! grep -q '^BENCH PASS' $$folder/sim.log; then \
	    echo "FAIL  gate-level $$test run"; grep '^ERROR' $$folder/sim.log | head -5; status=1; fi; \
	done; exit $$status
