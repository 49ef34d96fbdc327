# ============================================================================
# checks_timing.mk
# Flat timing, clock levels and SLVT share of the engine
# ============================================================================

include tools/sta.mk

.PHONY: flat-timing clock-levels vt-share

FLAT_BUILD := build/flat

# ----------------------------------------------------------------------------
# Final netlists and parasitics of both levels
# ----------------------------------------------------------------------------

FLAT_TOP_FINAL    ?= $(RELEASE_TOP_FINAL)
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_FINAL)/tae_top.v
FLAT_TOP_DEF      ?= $(FLAT_TOP_FINAL)/tae_top.def
FLAT_HEAD_NETLIST ?= $(HEAD_FINAL)/tae_head.v
FLAT_HEAD_DEF     ?= $(HEAD_FINAL)/tae_head.def

# The SPEF of the layout flow where it left one, or else an extraction of
# the final DEF with the kit's rules
FLAT_TOP_SPEF  ?= $(or $(wildcard $(FLAT_TOP_FINAL)/tae_top.spef),$(FLAT_BUILD)/parasitics/tae_top.spef)
FLAT_HEAD_SPEF ?= $(or $(wildcard $(HEAD_RESULTS)/6_final.spef),$(FLAT_BUILD)/parasitics/tae_head.spef)

FLAT_KIT_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(ASAP7_DIR)/lef/fakeram_256x128.lef

$(FLAT_BUILD)/parasitics/tae_head.spef: $(FLAT_HEAD_DEF) scripts/flat_timing_extract.tcl
	@mkdir -p $(dir $@)
	EXTRACT_LEFS="$(FLAT_KIT_LEFS)" EXTRACT_DEF=$< EXTRACT_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	EXTRACT_SPEF=$@.new $(FLAT_TIMER) scripts/flat_timing_extract.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	mv $@.new $@

$(FLAT_BUILD)/parasitics/tae_top.spef: $(FLAT_TOP_DEF) $(HEAD_LEF) scripts/flat_timing_extract.tcl
	@mkdir -p $(dir $@)
	EXTRACT_LEFS="$(FLAT_KIT_LEFS) $(HEAD_LEF)" EXTRACT_DEF=$< EXTRACT_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	EXTRACT_SPEF=$@.new $(FLAT_TIMER) scripts/flat_timing_extract.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Flat sessions, one for each mode and corner
# ----------------------------------------------------------------------------

# SS, TT and FF of the kit. Every corner reads the SRAM's one view, and
# the same parasitics, because the kit has one set of extraction rules.
FLAT_CORNERS   := slow typ fast
FLAT_LIBS_slow := $(SS_LIBS)
FLAT_LIBS_typ  := $(subst _SS_,_TT_,$(SS_LIBS))
FLAT_LIBS_fast := $(subst _SS_,_FF_,$(SS_LIBS))

# The flat engine reads the top's constraints as handed off, in plain SDC
# (the hand-off rules build them). There every port budget names the top
# register that lay nearest the mean clock arrival over the top's own
# registers, with the partitions as their views, as sign-off reads the
# top. The committed SDC, read flat, would take the mean over the
# partitions' registers too: 25 ps earlier at SS in R23, which moves every
# port budget of the engine and is not the anchor that the top's
# specification times against or that integration receives.
FLAT_SDC_func  := build/handoff/tae_top_func.sdc
FLAT_SDC_shift := build/handoff/tae_top_shift.sdc

FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_HEAD_NETLIST) $(FLAT_HEAD_SPEF) \
               scripts/flat_timing_load.tcl tools/sta.mk

# $(call flat_session,MODE,CORNER,SCRIPT,REPORT)
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_SDC=$(FLAT_SDC_$(1)) \
               FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
               FLAT_HEAD_NETLIST=$(FLAT_HEAD_NETLIST) FLAT_HEAD_SPEF=$(FLAT_HEAD_SPEF) \
               FLAT_TIMER_TCL="$(FLAT_TIMER_TCL)" $(4) $(FLAT_TIMER) $(3)

FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).rpt))

$(FLAT_BUILD)/%.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_SDC_func) $(FLAT_SDC_shift)
	@mkdir -p $(FLAT_BUILD)
	@echo "Flat session $*"
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),scripts/flat_timing.tcl,FLAT_REPORT=$@.new) \
	    > $(FLAT_BUILD)/$*.log 2>&1 || { tail -5 $(FLAT_BUILD)/$*.log; exit 1; }
	@mv $@.new $@

flat-timing: $(FLAT_REPORTS)
	@tclsh scripts/flat_timing_summary.tcl $(FLAT_REPORTS) | tee $(FLAT_BUILD)/flat_timing.txt; \
	  exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Clock insertion and skew across the levels, at SS in function mode
# ----------------------------------------------------------------------------

# The report is kept only when the check passes, so that make runs a
# failed check again.
$(FLAT_BUILD)/clock_levels.rpt: $(FLAT_INPUTS) scripts/clock_levels.tcl $(FLAT_SDC_func)
	@mkdir -p $(FLAT_BUILD)
	@$(call flat_session,func,slow,scripts/clock_levels.tcl,CLOCK_LEVELS_REPORT=$@.new) \
	    > $(FLAT_BUILD)/clock_levels.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; exit 0; fi; \
	  if [ -s $@.new ]; then cat $@.new; else tail -5 $(FLAT_BUILD)/clock_levels.log; fi; \
	  exit $$status

clock-levels: $(FLAT_BUILD)/clock_levels.rpt
	@cat $<

# ----------------------------------------------------------------------------
# SLVT share of the final netlists
# ----------------------------------------------------------------------------

vt-share: $(FLAT_TOP_NETLIST) $(FLAT_HEAD_NETLIST)
	@mkdir -p $(FLAT_BUILD)
	@tclsh scripts/vt_share.tcl $(FLAT_TOP_NETLIST) $(FLAT_HEAD_NETLIST) | tee $(FLAT_BUILD)/vt_share.txt; \
	  exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Failing setup endpoints by class, flat at SS in function mode
# ----------------------------------------------------------------------------

.PHONY: path-classes

path-classes: $(FLAT_INPUTS) $(FLAT_SDC_func) scripts/path_classes.tcl scripts/path_classes.py
	@mkdir -p $(FLAT_BUILD)
	@$(call flat_session,func,slow,scripts/path_classes.tcl,PATH_CLASSES_OUT=$(FLAT_BUILD)/path_classes.tsv) \
	    > $(FLAT_BUILD)/path_classes.log 2>&1 || { tail -5 $(FLAT_BUILD)/path_classes.log; exit 1; }
	@$(PYTHON) scripts/path_classes.py $(FLAT_BUILD)/path_classes.tsv $(FLAT_BUILD)/path_classes.txt
