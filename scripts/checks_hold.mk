# ============================================================================
# checks_hold.mk
# Hold buffers of each level by the class of the endpoint that they serve
# ============================================================================

.PHONY: hold-classes hold-classes-bad

.SECONDEXPANSION:

HOLD_BUILD := build/hold

# Fast corner of the kit, the SRAM, and at the top the partition's fast view
HOLD_LIBS_tae_head := $(subst _SS_,_FF_,$(SS_LIBS))
HOLD_LIBS_tae_top  := $(HOLD_LIBS_tae_head) $(HEAD_LIB_FAST)

HOLD_SDC_tae_head   := $(HEAD_SDC)
HOLD_SHIFT_tae_head := $(HEAD_SHIFT_SDC)
HOLD_SDC_tae_top    := $(TOP_SDC)
HOLD_SHIFT_tae_top  := $(TOP_SHIFT_SDC)

# A level's database and wires: the final layout with its extraction by
# default, or any stage (HOLD_STAGE_tae_head=5_1_grt, say) with wires
# estimated from placement.
HOLD_STAGE_tae_head ?= 6_final
HOLD_STAGE_tae_top  ?= 6_final
HOLD_RESULTS_tae_head := $(HEAD_RESULTS)
HOLD_RESULTS_tae_top  := $(RELEASE_TOP_RESULTS)
hold_db   = $(HOLD_RESULTS_$(1))/$(HOLD_STAGE_$(1)).odb
hold_spef = $(if $(filter 6_final,$(HOLD_STAGE_$(1))),$(HOLD_RESULTS_$(1))/6_final.spef)

# $(call hold_session,LEVEL,DB,SPEF,SDC,SHIFT_SDC,REPORT,ROWS)
hold_session = HOLD_LEVEL=$(1) HOLD_DB=$(2) HOLD_SPEF=$(3) HOLD_LIBS="$(HOLD_LIBS_$(1))" \
               HOLD_SDC_FUNC=$(4) HOLD_SDC_SHIFT=$(5) HOLD_REPORT=$(6) HOLD_ROWS=$(7) \
               HOLD_SRAM_MASTER=fakeram_256x128 HOLD_PARTITION_MASTER=tae_head \
               HOLD_LAYER_RC=flow/tae_top/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
               FLAT_TIMER_TCL="$(FLAT_TIMER_TCL)" $(FLAT_TIMER) scripts/hold_classes.tcl

# The layouts are read as they stand and never rebuilt from here, since
# their own targets may be running. A change of content redoes the report.
.PRECIOUS: $(HOLD_BUILD)/stamps/%

$(HOLD_BUILD)/stamps/%: FORCE
	@for file in $(call hold_db,$*) $(call hold_spef,$*) $(HOLD_LIBS_$*); do \
	  [ -r $$file ] || { echo "FAIL  cannot read $$file"; exit 1; }; done
	$(call content_stamp,$@,$(call hold_db,$*) $(call hold_spef,$*) $(filter-out $(ASAP7_LIB)/%,$(HOLD_LIBS_$*)),$(HOLD_STAGE_$*))

# The report is kept only when the script ends well, so that make runs a
# failed one again.
$(HOLD_BUILD)/%.rpt: $(HOLD_BUILD)/stamps/% scripts/hold_classes.tcl tools/sta.mk $$(HOLD_SDC_$$*) $$(HOLD_SHIFT_$$*)
	@mkdir -p $(HOLD_BUILD)
	@$(call hold_session,$*,$(call hold_db,$*),$(call hold_spef,$*),$(HOLD_SDC_$*),$(HOLD_SHIFT_$*),$@.new,$(@:.rpt=.csv)) \
	    > $(HOLD_BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; exit 0; fi; \
	  grep -h '^FAIL\|^Error\|ERROR' $(HOLD_BUILD)/$*.log | head -5; exit 1

# Targets of release 1.1: at most half of release 1.0's count at each
# level (3,133 in the partition and 7,083 in the top, run R36)
HOLD_LIMIT_tae_head := 1550
HOLD_LIMIT_tae_top  := 3550

hold-classes: $(HOLD_BUILD)/tae_head.rpt $(HOLD_BUILD)/tae_top.rpt
	@grep -hv '^  ' $^
	@status=0; for level in tae_head tae_top; do \
	  limit=$$([ $$level = tae_head ] && echo $(HOLD_LIMIT_tae_head) || echo $(HOLD_LIMIT_tae_top)); \
	  count=$$(sed -n "s/^HOLD CLASSES DONE $$level \([0-9]*\)$$/\1/p" $(HOLD_BUILD)/$$level.rpt); \
	  if [ -z "$$count" ]; then echo "FAIL  no count in $(HOLD_BUILD)/$$level.rpt"; status=1; \
	  elif [ $$count -le $$limit ]; then echo "PASS  $$level: $$count hold buffers, at most $$limit"; \
	  else echo "FAIL  $$level: $$count hold buffers, at most $$limit"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The partition with the shift constraints given for function mode too and
# its clock removed from them: no hold path is then timed in either mode,
# and the script must fail.
hold-classes-bad: $(HOLD_BUILD)/stamps/tae_head
	@mkdir -p $(HOLD_BUILD)/bad
	grep -v 'create_clock' $(HEAD_SHIFT_SDC) > $(HOLD_BUILD)/bad/no_clock.sdc
	@$(call hold_session,tae_head,$(call hold_db,tae_head),$(call hold_spef,tae_head),$(HOLD_BUILD)/bad/no_clock.sdc,$(HOLD_BUILD)/bad/no_clock.sdc,$(HOLD_BUILD)/bad/tae_head.rpt,$(HOLD_BUILD)/bad/tae_head.csv) \
	    > $(HOLD_BUILD)/bad/tae_head.log 2>&1; status=$$?; \
	  grep -h '^FAIL' $(HOLD_BUILD)/bad/tae_head.log | head -3; \
	  if [ $$status -eq 0 ]; then echo "hold classes passed without a clock"; exit 1; fi; \
	  echo "hold classes failed without a clock, as they must (exit $$status)"
