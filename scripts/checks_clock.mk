# ============================================================================
# checks_clock.mk
# Clock insertion of the engine by stage
# ============================================================================

.PHONY: clock-breakdown clock-breakdown-bad

# The flat session's inputs are set in checks_timing.mk, which make reads
# after this file, so the prerequisites are expanded a second time.
FLAT_BUILD ?= build/flat

.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Stages from the clk port to the registers, at SS in function mode
# ----------------------------------------------------------------------------

# The report is kept only when every stage is found, so that make runs a
# failed breakdown again.
$(FLAT_BUILD)/clock_breakdown.rpt: $$(FLAT_INPUTS) scripts/clock_breakdown.tcl $$(FLAT_SDC_func)
	@mkdir -p $(FLAT_BUILD)
	@$(call flat_session,func,slow,scripts/clock_breakdown.tcl,CLOCK_BREAKDOWN_REPORT=$@.new) \
	    > $(FLAT_BUILD)/clock_breakdown.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; exit 0; fi; \
	  if [ -s $@.new ]; then grep '^FAIL\|BREAKDOWN' $@.new | head -20; else tail -5 $(FLAT_BUILD)/clock_breakdown.log; fi; \
	  exit $$status

clock-breakdown: $(FLAT_BUILD)/clock_breakdown.rpt
	@cat $<

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The top's netlist with the partitions' clock pin renamed: the partitions
# then lose their clock, and the breakdown must fail.
CLOCK_BAD := $(FLAT_BUILD)/clock_bad

clock-breakdown-bad: $$(FLAT_INPUTS) scripts/clock_breakdown.tcl $$(FLAT_SDC_func)
	@mkdir -p $(CLOCK_BAD)
	sed '/^ *tae_head /,/;$$/ s/\.clk(/.clock_in(/' $(FLAT_TOP_NETLIST) > $(CLOCK_BAD)/tae_top.v
	@$(call flat_session,func,slow,scripts/clock_breakdown.tcl,CLOCK_BREAKDOWN_REPORT=$(CLOCK_BAD)/clock_breakdown.rpt \
	    FLAT_TOP_NETLIST=$(CLOCK_BAD)/tae_top.v) > $(CLOCK_BAD)/clock_breakdown.log 2>&1; status=$$?; \
	  grep '^FAIL\|BREAKDOWN' $(CLOCK_BAD)/clock_breakdown.rpt 2>/dev/null | head -10; \
	  if [ $$status -eq 0 ]; then echo "clock breakdown passed on $(CLOCK_BAD)/tae_top.v"; exit 1; fi; \
	  echo "clock breakdown failed on the renamed clock pin, as it must (exit $$status)"
