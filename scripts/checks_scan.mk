# ============================================================================
# checks_scan.mk
# Scan shift simulation and four-state reset check
# ============================================================================

include tools/sim.mk
include flow/common/kit.mk

NUM_CORES ?= 4

SCAN_BUILD     := build/scan_shift
RESET_BUILD    := build/reset_xcheck
GATE_CELLS     := build/gate_cells/asap7_cells.v
SRAM_MODEL     := tb/fakeram_256x128.v
HEAD_FINAL_V   := build/tae_head/final/tae_head.v
TOP_FINAL_V    := $(RELEASE_TOP_FINAL)/tae_top.v

.PHONY: scan-shift scan-shift-head scan-shift-top scan-shift-bad \
        reset-xcheck reset-xcheck-rtl reset-xcheck-head reset-xcheck-top

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(GATE_CELLS): scripts/scan_shift_cells.tcl
	tclsh scripts/scan_shift_cells.tcl $(ASAP7_DIR)/verilog/stdcell $@

# ----------------------------------------------------------------------------
# Shift simulation of the final netlists
# ----------------------------------------------------------------------------

# $(call scan_shift_run,FOLDER,TRACE_ARGUMENTS)
# Traces the chains, then shifts a pattern through each. The run passes only
# with a zero exit and the testbench's PASS line.
define scan_shift_run
	@rm -rf $(1) && mkdir -p $(1)
	tclsh scripts/scan_shift.tcl $(2) --out $(1) \
	    --source $(GATE_CELLS) --source $(SRAM_MODEL) --bench scripts/scan_shift_tb.sv
	@$(call simulate_gates,$(1)/files.f,scan_shift_tb,$(1)/sim.log); status=$$?; \
	  grep -E '^(chain|PASS|FAIL)' $(1)/sim.log || tail -20 $(1)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(1)/sim.log
endef

scan-shift: scan-shift-head scan-shift-top

scan-shift-head: $(GATE_CELLS)
	$(call scan_shift_run,$(SCAN_BUILD)/head,--head $(HEAD_FINAL_V))

scan-shift-top: $(GATE_CELLS)
	$(call scan_shift_run,$(SCAN_BUILD)/top,--head $(HEAD_FINAL_V) --top $(TOP_FINAL_V))

# The partition's netlist with the middle link of chain 2 open: chain 2
# alone must fail.
scan-shift-bad: $(GATE_CELLS)
	@rm -rf $(SCAN_BUILD)/bad && mkdir -p $(SCAN_BUILD)/bad
	tclsh scripts/scan_shift.tcl --head $(HEAD_FINAL_V) --cut 2 --out $(SCAN_BUILD)/bad \
	    --source $(GATE_CELLS) --source $(SRAM_MODEL) --bench scripts/scan_shift_tb.sv
	@$(call simulate_gates,$(SCAN_BUILD)/bad/files.f,scan_shift_tb,$(SCAN_BUILD)/bad/sim.log); status=$$?; \
	  grep -E '^(chain|PASS|FAIL)' $(SCAN_BUILD)/bad/sim.log; \
	  if [ $$status -eq 0 ] || [ "$$(grep -c 'FAIL' $(SCAN_BUILD)/bad/sim.log)" -ne 2 ] || \
	     ! grep -q '^chain  2 .*FAIL' $(SCAN_BUILD)/bad/sim.log; then \
	    echo "scan-shift-bad: the shift simulation did not fail on chain 2 alone"; exit 1; fi

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# The released RTL
RESET_RTL := $(TOP_SOURCES)

# $(call reset_xcheck_run,FOLDER,SIMULATE,TOP,FILES)
define reset_xcheck_run
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(4); do \
	  [ -r $$file ] || { echo "reset-xcheck: missing $$file" >&2; exit 1; }; \
	  realpath $$file; done > $(1)/files.f
	@$(call $(2),$(1)/files.f,$(3),$(1)/sim.log); status=$$?; \
	  grep -E '^(output|PASS|FAIL)' $(1)/sim.log || tail -20 $(1)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(1)/sim.log
endef

reset-xcheck: reset-xcheck-rtl reset-xcheck-head

# The clock gate wrapper instantiates the kit's cell, so the RTL run takes
# the cell models too.
reset-xcheck-rtl: $(GATE_CELLS)
	$(call reset_xcheck_run,$(RESET_BUILD)/rtl,simulate_rtl,reset_xcheck_tb,$(GATE_CELLS) $(SRAM_MODEL) $(RESET_RTL) scripts/reset_xcheck_tb.sv)

reset-xcheck-head: $(GATE_CELLS)
	$(call reset_xcheck_run,$(RESET_BUILD)/head,simulate_gates,reset_xcheck_head_tb,$(GATE_CELLS) $(SRAM_MODEL) $(HEAD_FINAL_V) scripts/reset_xcheck_head_tb.sv)

# The same check on the final netlists of both levels
reset-xcheck-top: $(GATE_CELLS)
	$(call reset_xcheck_run,$(RESET_BUILD)/top,simulate_gates,reset_xcheck_tb,$(GATE_CELLS) $(SRAM_MODEL) $(HEAD_FINAL_V) $(TOP_FINAL_V) scripts/reset_xcheck_tb.sv)
