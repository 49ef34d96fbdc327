# ============================================================================
# checks_crossing.mk
# ROWS across core resets, with a synchronizer model that resolves late
# ============================================================================

# The testbench's crossing run (+test=rows_crossing) on the RTL, with the
# synchronizer wrapper replaced by tb/tae_sync_model.sv: a bit that changed
# less than CROSSING_WINDOW_PS before a clock edge is taken as its old or
# its new value at random. Every seed must pass. make rows-crossing-bad
# runs it on the RTL with the ROWS hold taken out, where every seed must
# fail with reads of a count that is neither the old one nor 0.

.PHONY: rows-crossing rows-crossing-bad

CROSSING_BUILD     := build/crossing
CROSSING_SEEDS     ?= 1 2 3
CROSSING_WINDOW_PS ?= 50
CROSSING_PERIOD    := 0.9375
CROSSING_RTL       := $(filter-out rtl/common/tae_sync.sv,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CROSSING_TB        := tb/tae_tb_pkg.sv tb/tae_ring_master.sv tb/tae_scoreboard.sv tb/tae_tb.sv

# $(call crossing_list,FOLDER,RTL_FOLDER) writes FOLDER/files.f, with the
# RTL taken from RTL_FOLDER
crossing_list = mkdir -p $(1) && \
  { realpath $(GATE_CELLS) $(SRAM_MODEL) tb/tae_sync_model.sv; \
    for file in $(CROSSING_RTL); do realpath $(2)/$$file; done; \
    echo "+incdir+$$(realpath tb)"; \
    for file in $(CROSSING_TB); do realpath $$file; done; \
    echo "+test=rows_crossing"; echo "+period_ns=$(CROSSING_PERIOD)"; \
    echo "+crossing_window_ps=$(CROSSING_WINDOW_PS)"; } > $(1)/files.f

rows-crossing: build/gate_cells/asap7_cells.v
	@rm -rf $(CROSSING_BUILD)/design && $(call crossing_list,$(CROSSING_BUILD)/design,.)
	@status=0; for seed in $(CROSSING_SEEDS); do \
	  log=$(CROSSING_BUILD)/design/seed$$seed.log; \
	  $(call simulate_rtl_seed,$(CROSSING_BUILD)/design/files.f,tae_tb,$$log,$$seed); result=$$?; \
	  summary=$$(grep '^rows_crossing: [0-9]* trials' $$log); \
	  echo "seed $$seed: $${summary:-no summary}"; \
	  if [ $$result -ne 0 ] || [ -z "$$summary" ] || ! grep -q '^BENCH PASS' $$log \
	     || ! echo "$$summary" | grep -q ' 0 failed, 0 mixed counts$$'; then \
	    echo "FAIL  seed $$seed"; grep '^ERROR' $$log | head -5; status=1; fi; \
	done; exit $$status

rows-crossing-bad: build/gate_cells/asap7_cells.v tests/bad/rows_unfiltered.patch
	@rm -rf $(CROSSING_BUILD)/bad && mkdir -p $(CROSSING_BUILD)/bad/src
	@cp --parents $(CROSSING_RTL) $(CROSSING_BUILD)/bad/src/
	@patch -d $(CROSSING_BUILD)/bad/src -p1 --fuzz=0 --no-backup-if-mismatch < tests/bad/rows_unfiltered.patch > /dev/null
	@$(call crossing_list,$(CROSSING_BUILD)/bad,$(CROSSING_BUILD)/bad/src)
	@status=0; for seed in $(CROSSING_SEEDS); do \
	  log=$(CROSSING_BUILD)/bad/seed$$seed.log; \
	  $(call simulate_rtl_seed,$(CROSSING_BUILD)/bad/files.f,tae_tb,$$log,$$seed); \
	  summary=$$(grep '^rows_crossing: [0-9]* trials' $$log); \
	  mixed=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) mixed counts$$/\1/p'); \
	  echo "seed $$seed: $${summary:-no summary}"; \
	  if [ -z "$$mixed" ] || [ "$$mixed" -eq 0 ] || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "FAIL  seed $$seed: the RTL without the ROWS hold gave no mixed count"; status=1; fi; \
	done; [ $$status -eq 0 ] && echo "every seed read mixed counts from the RTL without the ROWS hold, as it must"; \
	exit $$status
