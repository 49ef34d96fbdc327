# ============================================================================
# checks_sync.mk
# Stage distance and resolution slack of every synchronizer
# ============================================================================

.PHONY: synchronizers synchronizers-bad

SYNC_BUILD  := build/sync
SYNC_LEVELS := tae_head tae_top

# Each level's database, with its extraction and DEF beside it by default.
# Another layout of a level is timed by naming its database alone, such as
# SYNC_DB_tae_top=$(TOP_WORK)/results/asap7/tae_top/rehearsal/6_final.odb.
SYNC_DB_tae_head   ?= $(HEAD_RESULTS)/6_final.odb
SYNC_DB_tae_top    ?= $(RELEASE_TOP_RESULTS)/6_final.odb
SYNC_SPEF_tae_head ?= $(SYNC_DB_tae_head:.odb=.spef)
SYNC_SPEF_tae_top  ?= $(SYNC_DB_tae_top:.odb=.spef)
SYNC_DEF_tae_head  ?= $(SYNC_DB_tae_head:.odb=.def)
SYNC_DEF_tae_top   ?= $(SYNC_DB_tae_top:.odb=.def)

# SS corner of the kit and the SRAM, and at the top the partition's slow view
SYNC_LIBS_tae_head := $(SS_LIBS)
SYNC_LIBS_tae_top  := $(SS_LIBS) $(HEAD_LIB_SLOW)

SYNC_SDC_tae_head := $(HEAD_SDC)
SYNC_SDC_tae_top  := $(TOP_SDC)

# The partition holds no synchronizer. The top holds 22 of one bit (three
# STATUS bits, 16 ROWS bits, and the request, change and acknowledge of
# the settings handshake) and the two reset synchronizers.
SYNC_COUNT_tae_head ?= 0
SYNC_COUNT_tae_top  ?= 24

SYNC_FIRST  ?= stage1
SYNC_SECOND ?= stage2

# $(call sync_session,LEVEL,FOLDER,SECOND)
sync_session = SYNC_LEVEL=$(1) SYNC_DEF=$(SYNC_DEF_$(1)) SYNC_COUNT=$(SYNC_COUNT_$(1)) \
               SYNC_FIRST='$(SYNC_FIRST)' SYNC_SECOND='$(3)' \
               SYNC_ROWS=$(2)/$(1).csv SYNC_TABLE=$(2)/$(1).txt \
               LEVEL_LIBS="$(SYNC_LIBS_$(1))" LEVEL_DB=$(SYNC_DB_$(1)) LEVEL_SPEF=$(SYNC_SPEF_$(1)) \
               LEVEL_SDC=$(SYNC_SDC_$(1)) LEVEL_CORNER=slow \
               FLAT_TIMER_TCL="$(FLAT_TIMER_TCL)" $(FLAT_TIMER) scripts/synchronizers.tcl \
               > $(2)/$(1).log 2>&1

# $(call sync_level,LEVEL) runs one level and sets status to 1 if it fails.
sync_level = rm -f $(SYNC_BUILD)/$(1).csv $(SYNC_BUILD)/$(1).txt; \
             $(call sync_session,$(1),$(SYNC_BUILD),$(SYNC_SECOND)); result=$$?; \
             if [ $$result -ne 0 ] || ! grep -q '^SYNCHRONIZERS DONE $(1) ' $(SYNC_BUILD)/$(1).txt 2>/dev/null; then \
               echo "FAIL  $(1) (exit $$result)"; grep -h '^FAIL\|^ERROR\|^Error' $(SYNC_BUILD)/$(1).log | head -5; \
               status=1; \
             fi;

# ----------------------------------------------------------------------------
# Final layouts
# ----------------------------------------------------------------------------

# The layouts are read as they stand and never rebuilt from here. The
# tables of the levels are joined only when every level passes.
synchronizers: scripts/synchronizers.tcl scripts/level_timing_load.tcl
	@mkdir -p $(SYNC_BUILD)
	@rm -f $(SYNC_BUILD)/synchronizers.csv $(SYNC_BUILD)/synchronizers.txt
	@status=0; $(foreach level,$(SYNC_LEVELS),$(call sync_level,$(level))) \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	  { head -1 $(SYNC_BUILD)/tae_top.csv; $(foreach level,$(SYNC_LEVELS),tail -n +2 $(SYNC_BUILD)/$(level).csv;) } \
	    > $(SYNC_BUILD)/synchronizers.csv; \
	  cat $(foreach level,$(SYNC_LEVELS),$(SYNC_BUILD)/$(level).txt) | tee $(SYNC_BUILD)/synchronizers.txt; \
	  echo "PASS  $$(tail -n +2 $(SYNC_BUILD)/synchronizers.csv | wc -l) synchronizers in $(SYNC_BUILD)/synchronizers.csv"

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The top with a second-stage pattern that no register matches. Every
# first stage is then left without its pair, and the check must fail.
synchronizers-bad: scripts/synchronizers.tcl scripts/level_timing_load.tcl
	@mkdir -p $(SYNC_BUILD)/bad
	@$(call sync_session,tae_top,$(SYNC_BUILD)/bad,stage3); status=$$?; \
	  grep -h '^FAIL\|^ERROR' $(SYNC_BUILD)/bad/tae_top.log | head -3; \
	  if [ $$status -eq 0 ]; then echo "synchronizer check passed with no second stage"; exit 1; fi; \
	  echo "synchronizer check failed with no second stage, as it must (exit $$status)"
