# ============================================================================
# checks_power_breakdown.mk
# Idle and peak standard-cell power by cell group
# ============================================================================

# Make reads this file after checks_power.mk, whose levels, libraries and
# power shell it takes.

.PHONY: power-breakdown power-breakdown-bad

BREAKDOWN_BUILD := $(POWER_BUILD)/breakdown

power-breakdown: $(BREAKDOWN_BUILD)/tae_head.txt $(BREAKDOWN_BUILD)/tae_top.txt
	@cat $^

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The window dumps and the idle check's totals are read as they stand and
# are never made from here, because their rules would run both gate-level
# simulations again. A change of content redoes the breakdown.
BREAKDOWN_PEAK   := $(POWER_BUILD)/peak.saif
BREAKDOWN_IDLE   := $(POWER_BUILD)/idle.saif
BREAKDOWN_INPUTS := $(BREAKDOWN_PEAK) $(BREAKDOWN_IDLE) $(POWER_BUILD)/idle_head.txt $(POWER_BUILD)/idle_top.txt
BREAKDOWN_STAMP  := $(BREAKDOWN_BUILD)/stamps/breakdown

$(BREAKDOWN_STAMP): FORCE
	@for file in $(BREAKDOWN_INPUTS); do [ -r $$file ] || { echo "FAIL  cannot read $$file"; exit 1; }; done
	$(call content_stamp,$@,$(BREAKDOWN_INPUTS),breakdown)

# Clock ports of each level. The scan clocks stand still in function mode
# but their buffers belong to the clock network.
BREAKDOWN_CLOCKS_tae_head := clk
BREAKDOWN_CLOCKS_tae_top  := clk ring_clk scan_clk_top scan_clk_h0 scan_clk_h1 scan_clk_h2 scan_clk_h3

BREAKDOWN_SCRIPTS := scripts/power_breakdown.tcl scripts/power_windows_saif.tcl

# ----------------------------------------------------------------------------
# Breakdown of each level
# ----------------------------------------------------------------------------

# $(call power_breakdown,LEVEL,DB,SDC,SPEF,LIBS,SCOPES,TOTALS,PEAK,IDLE,REPORT,LOG)
define power_breakdown
	POWER_LEVEL=$(1) POWER_DB=$(2) POWER_SDC=$(3) POWER_SPEF=$(4) POWER_LIBS="$(5)" \
	POWER_SCOPES="$(6)" POWER_TOTALS=$(7) POWER_PEAK_SAIF=$(8) POWER_IDLE_SAIF=$(9) \
	POWER_REPORT=$(10) POWER_CLOCK_PORTS="$(BREAKDOWN_CLOCKS_$(1))" POWER_WORK=$(BREAKDOWN_BUILD)/work \
	POWER_LAYER_RC=$(POWER_LAYER_RC) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(POWER_SHELL) scripts/power_breakdown.tcl > $(11) 2>&1
endef

# The report is kept only when the groups add up, so that make runs a
# failed breakdown again.
define keep_breakdown
	status=$$?; \
	  if [ $$status -eq 0 ]; then mv $(1).new $(1); exit 0; fi; \
	  grep -h '^FAIL\|ERROR\|Error' $(2) | head -5; exit 1
endef

$(BREAKDOWN_BUILD)/tae_head.txt: $(LAYOUT_STAMP) $(BREAKDOWN_STAMP) $(BREAKDOWN_SCRIPTS) $(HEAD_SDC)
	@mkdir -p $(BREAKDOWN_BUILD)
	@$(call power_breakdown,tae_head,$(POWER_HEAD_DB),$(HEAD_SDC),$(POWER_HEAD_SPEF),$(POWER_LIBS),$(call HEAD_SCOPES,tae_tb/dut),$(POWER_BUILD)/idle_head.txt,$(BREAKDOWN_PEAK),$(BREAKDOWN_IDLE),$@.new,$(@:.txt=.log)); \
	  $(call keep_breakdown,$@,$(@:.txt=.log))

$(BREAKDOWN_BUILD)/tae_top.txt: $(LAYOUT_STAMP) $(BREAKDOWN_STAMP) $(BREAKDOWN_SCRIPTS) $(TOP_SDC)
	@mkdir -p $(BREAKDOWN_BUILD)
	@$(call power_breakdown,tae_top,$(POWER_TOP_DB),$(TOP_SDC),$(POWER_TOP_SPEF),$(POWER_TOP_LIBS),tae_tb/dut,$(POWER_BUILD)/idle_top.txt,$(BREAKDOWN_PEAK),$(BREAKDOWN_IDLE),$@.new,$(@:.txt=.log)); \
	  $(call keep_breakdown,$@,$(@:.txt=.log))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Two cases at the top, each of which must fail: an idle dump whose design
# instance is renamed, so that no net of the scope is found, and totals
# raised by 5% against the groups.
BREAKDOWN_BAD := $(BREAKDOWN_BUILD)/bad

power-breakdown-bad: $(LAYOUT_STAMP) $(BREAKDOWN_STAMP)
	@mkdir -p $(BREAKDOWN_BAD)
	sed 's/^(INSTANCE dut$$/(INSTANCE dut_moved/' $(BREAKDOWN_IDLE) > $(BREAKDOWN_BAD)/idle_moved.saif
	awk '{ $$3 = sprintf("%.4f", $$3 * 1.05); $$4 = sprintf("%.4f", $$4 * 1.05); print }' \
	    $(POWER_BUILD)/idle_top.txt > $(BREAKDOWN_BAD)/idle_top_raised.txt
	@$(call power_breakdown,tae_top,$(POWER_TOP_DB),$(TOP_SDC),$(POWER_TOP_SPEF),$(POWER_TOP_LIBS),tae_tb/dut,$(POWER_BUILD)/idle_top.txt,$(BREAKDOWN_PEAK),$(BREAKDOWN_BAD)/idle_moved.saif,$(BREAKDOWN_BAD)/moved.txt,$(BREAKDOWN_BAD)/moved.log); \
	  status=$$?; grep -h '^FAIL' $(BREAKDOWN_BAD)/moved.log | head -3; \
	  if [ $$status -eq 0 ]; then echo "power breakdown passed on a dump of another scope"; exit 1; fi; \
	  echo "power breakdown failed on a dump of another scope, as it must (exit $$status)"
	@$(call power_breakdown,tae_top,$(POWER_TOP_DB),$(TOP_SDC),$(POWER_TOP_SPEF),$(POWER_TOP_LIBS),tae_tb/dut,$(BREAKDOWN_BAD)/idle_top_raised.txt,$(BREAKDOWN_PEAK),$(BREAKDOWN_IDLE),$(BREAKDOWN_BAD)/raised.txt,$(BREAKDOWN_BAD)/raised.log); \
	  status=$$?; grep -h '^FAIL' $(BREAKDOWN_BAD)/raised.log | head -3; \
	  if [ $$status -eq 0 ]; then echo "power breakdown passed on totals 5% above its groups"; exit 1; fi; \
	  echo "power breakdown failed on totals 5% above its groups, as it must (exit $$status)"
