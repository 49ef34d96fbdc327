# ============================================================================
# handoff.mk
# Hand-off views of both levels and the abstract comparison
# ============================================================================

.PHONY: handoff handoff-gds-bad handoff-sdc-bad abstract-compare abstract-compare-bad

HANDOFF         := build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

# ----------------------------------------------------------------------------
# Final databases of both levels
# ----------------------------------------------------------------------------

# Release 2.3 hands off its new top, with release 2.1's partition. An
# edit list, where a metal-only fix connects spares, marks them as used.
HANDOFF_TOP_ODB      ?= $(RELEASE_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS      ?= $(RELEASE_TOP_FINAL)/tae_top.gds
HANDOFF_TOP_NETLIST  ?= $(RELEASE_TOP_FINAL)/tae_top.v
HANDOFF_TOP_SPEF     ?= $(RELEASE_TOP_FINAL)/tae_top.spef
HANDOFF_TOP_DEF      ?= $(RELEASE_TOP_FINAL)/tae_top.def
HANDOFF_TOP_EDITS    ?=
HANDOFF_HEAD_ODB     ?= $(HEAD_RESULTS)/6_final.odb
HANDOFF_HEAD_GDS     ?= $(HEAD_FINAL)/tae_head.gds
HANDOFF_HEAD_NETLIST ?= $(HEAD_FINAL)/tae_head.v
HANDOFF_HEAD_SPEF    ?= $(HEAD_RESULTS)/6_final.spef

HANDOFF_FILES := tae_top.gds tae_top.lef tae_head.lef tae_top.v tae_head.v \
                 $(foreach level,tae_top tae_head,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib)) \
                 $(foreach level,tae_top tae_head,$(foreach corner,$(HANDOFF_CORNERS),$(level)_shift_$(corner).lib)) \
                 $(foreach level,tae_top tae_head,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
                 $(foreach level,tae_top tae_head,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
                 tae_top_spares.csv tae_head_spares.csv

handoff: $(HANDOFF)/SHA256SUMS
	@cat $<

$(HANDOFF)/SHA256SUMS: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS

# ----------------------------------------------------------------------------
# Layout, netlists and parasitics
# ----------------------------------------------------------------------------

# The top's final GDS holds the partitions' own layout, which the check
# compares element for element with the partition's GDS.
$(HANDOFF)/tae_top.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_HEAD_GDS) scripts/handoff_gds.tcl
	@mkdir -p $(HANDOFF_WORK)
	@tclsh scripts/handoff_gds.tcl $(HANDOFF_TOP_GDS) $(HANDOFF_HEAD_GDS) > $(HANDOFF_WORK)/gds_check.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/gds_check.txt; exit $$status
	cp $(HANDOFF_TOP_GDS) $@

# The check must fail on the partition's GDS given as the top's, and on a
# partition GDS cut short.
handoff-gds-bad: $(HANDOFF_TOP_GDS) $(HANDOFF_HEAD_GDS) scripts/handoff_gds.tcl
	@mkdir -p $(HANDOFF_WORK)/bad
	@head -c 1000000 $(HANDOFF_HEAD_GDS) > $(HANDOFF_WORK)/bad/cut.gds
	@tclsh scripts/handoff_gds.tcl $(HANDOFF_HEAD_GDS) $(HANDOFF_HEAD_GDS) > $(HANDOFF_WORK)/bad/swapped.txt; \
	  swapped=$$?; tclsh scripts/handoff_gds.tcl $(HANDOFF_TOP_GDS) $(HANDOFF_WORK)/bad/cut.gds > $(HANDOFF_WORK)/bad/cut.txt; \
	  cut=$$?; grep -h -m1 'FAIL\|ERROR' $(HANDOFF_WORK)/bad/swapped.txt $(HANDOFF_WORK)/bad/cut.txt; \
	  if [ $$swapped -ne 1 ] || [ $$cut -ne 2 ]; then \
	    echo "GDS check did not fail as expected (exit $$swapped and $$cut)"; exit 1; fi; \
	  echo "GDS check failed on both bad inputs, as it must"

$(HANDOFF)/tae_top.v: $(HANDOFF_TOP_NETLIST)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/tae_head.v: $(HANDOFF_HEAD_NETLIST)
	@mkdir -p $(HANDOFF)
	cp $< $@

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction of the final layout, named by corner for the integration flow.
$(HANDOFF)/tae_top_%.spef: $(HANDOFF_TOP_SPEF)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/tae_head_%.spef: $(HANDOFF_HEAD_SPEF)
	@mkdir -p $(HANDOFF)
	cp $< $@

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each level's list is written only when its spares pass the spare check.
$(HANDOFF)/tae_head_spares.csv: $(HEAD_FINAL)/tae_head.def $(HEAD_FINAL)/tae_head.v scripts/check_spares.py $(SPARE_CONTENT)
	@mkdir -p $(SPARE_BUILD) $(HANDOFF)
	@status=0; $(call spare_list,tae_head); exit $$status

# The top's list marks the spares that a fix connected, if any.
$(HANDOFF)/tae_top_spares.csv: $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_EDITS) scripts/check_spares.py \
                               $(SPARE_CONTENT) $(HEAD_LEF)
	@mkdir -p $(SPARE_BUILD) $(HANDOFF)
	@status=0; $(call spare_list,tae_top,$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_NETLIST),$(if $(HANDOFF_TOP_EDITS),--used $(HANDOFF_TOP_EDITS))); exit $$status

# ----------------------------------------------------------------------------
# LEF and Liberty
# ----------------------------------------------------------------------------

# The partition's views are those that the top was built with.
$(HANDOFF)/tae_head.lef: $(HEAD_RESULTS)/tae_head.lef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/tae_head_%.lib: $(HEAD_RESULTS)/tae_head_%.lib
	@mkdir -p $(HANDOFF)
	cp $< $@

# Views are written from constraints without the port drivers, whose
# delay the timing model would count into every arc. The partition's
# function SDC leaves them out itself.
HANDOFF_VIEW_SDCS := $(HANDOFF_WORK)/tae_top_views.sdc $(HANDOFF_WORK)/tae_top_shift_views.sdc \
                     $(HANDOFF_WORK)/tae_head_shift_views.sdc

$(HANDOFF_WORK)/tae_top_views.sdc:        $(TOP_SDC)
$(HANDOFF_WORK)/tae_top_shift_views.sdc:  $(TOP_SHIFT_SDC)
$(HANDOFF_WORK)/tae_head_shift_views.sdc: $(HEAD_SHIFT_SDC)

$(HANDOFF_VIEW_SDCS):
	@mkdir -p $(HANDOFF_WORK)
	sed '/^set_driving_cell /d' $< > $@.new
	@if ! grep -q '^set_driving_cell ' $< || grep -q 'set_driving_cell' $@.new; then \
	    echo "$<: no set_driving_cell line to leave out, or one left"; exit 1; fi
	mv $@.new $@

HANDOFF_TYP_LIBS = $(subst _SS_,_TT_,$(SS_LIBS)) $(HEAD_RESULTS)/tae_head_typ.lib

# One session a corner, as for the partition. The slow one also writes
# the top's LEF.
$(HANDOFF)/tae_top_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(HANDOFF_WORK)/tae_top_views.sdc \
                          $(HEAD_RESULTS)/tae_head_%.lib flow/common/write_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Timing view of tae_top, $* corner"
	@$(TOP_FLOW_MAKE) run CORNERS=$* TYP_LIB_FILES="$(HANDOFF_TYP_LIBS)" \
	    RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=handoff_views_$* \
	    VIEW_ODB=$(abspath $(HANDOFF_TOP_ODB)) VIEW_SPEF=$(abspath $(HANDOFF_TOP_SPEF)) \
	    VIEW_SDC=$(abspath $(HANDOFF_WORK)/tae_top_views.sdc) VIEW_LIB=$(abspath $@.new) \
	    $(if $(filter slow,$*),VIEW_LEF=$(abspath $(HANDOFF)/tae_top.lef)) \
	    > $(HANDOFF_WORK)/tae_top_views_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/tae_top_views_$*.log; exit 1; }
	@grep -q '^library (tae_top)' $@.new || { echo "$@.new holds no tae_top library"; exit 1; }
	@mv $@.new $@

$(HANDOFF)/tae_top.lef: $(HANDOFF)/tae_top_slow.lib

# ----------------------------------------------------------------------------
# Shift-mode Liberty
# ----------------------------------------------------------------------------

# The partition's shift views are written here from its final database,
# one corner a session as its function views are. Make prefers these two
# rules to tae_head_%.lib and tae_top_%.lib above, because their stems
# are shorter.
HANDOFF_HEAD_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tae_head_shift_$(corner).lib)

$(HANDOFF)/tae_head_shift_%.lib: $(HANDOFF_HEAD_ODB) $(HANDOFF_HEAD_SPEF) $(HANDOFF_WORK)/tae_head_shift_views.sdc \
                                 flow/common/write_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Shift timing view of tae_head, $* corner"
	@$(HEAD_FLOW_MAKE) run CORNERS=$* RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
	    RUN_LOG_NAME_STEM=handoff_shift_views_$* \
	    VIEW_ODB=$(abspath $(HANDOFF_HEAD_ODB)) VIEW_SPEF=$(abspath $(HANDOFF_HEAD_SPEF)) \
	    VIEW_SDC=$(abspath $(HANDOFF_WORK)/tae_head_shift_views.sdc) VIEW_LIB=$(abspath $@.new) \
	    > $(HANDOFF_WORK)/tae_head_shift_views_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/tae_head_shift_views_$*.log; exit 1; }
	@grep -q '^library (tae_head)' $@.new || { echo "$@.new holds no tae_head library"; exit 1; }
	@mv $@.new $@

# The top in shift holds the partitions as their shift views. The session
# log must show that, because the flow would read the function views
# without a word if the override were lost.
HANDOFF_SHIFT_TYP_LIBS = $(subst _SS_,_TT_,$(SS_LIBS)) $(abspath $(HANDOFF)/tae_head_shift_typ.lib)

$(HANDOFF)/tae_top_shift_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(HANDOFF_WORK)/tae_top_shift_views.sdc \
                                $(HANDOFF_HEAD_SHIFT_LIBS) flow/common/write_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Shift timing view of tae_top, $* corner"
	@$(TOP_FLOW_MAKE) run CORNERS=$* TYP_LIB_FILES="$(HANDOFF_SHIFT_TYP_LIBS)" \
	    HEAD_LIB_SLOW=$(abspath $(HANDOFF)/tae_head_shift_slow.lib) \
	    HEAD_LIB_FAST=$(abspath $(HANDOFF)/tae_head_shift_fast.lib) \
	    RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=handoff_shift_views_$* \
	    VIEW_ODB=$(abspath $(HANDOFF_TOP_ODB)) VIEW_SPEF=$(abspath $(HANDOFF_TOP_SPEF)) \
	    VIEW_SDC=$(abspath $(HANDOFF_WORK)/tae_top_shift_views.sdc) VIEW_LIB=$(abspath $@.new) \
	    > $(HANDOFF_WORK)/tae_top_shift_views_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/tae_top_shift_views_$*.log; exit 1; }
	@grep -q '^library (tae_top)' $@.new || { echo "$@.new holds no tae_top library"; exit 1; }
	@grep -q 'read_liberty .*/tae_head_shift_$*\.lib' $(HANDOFF_WORK)/tae_top_shift_views_$*.log && \
	  ! grep -q 'read_liberty .*/tae_head_$*\.lib' $(HANDOFF_WORK)/tae_top_shift_views_$*.log || \
	  { echo "the $* session did not read the partition's shift view alone"; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Constraints of each mode in plain SDC
# ----------------------------------------------------------------------------

# The committed constraints are read on the final layout at the slow and
# fast corners and written out with every value resolved. A fresh session
# then reads the written file alone and must give every slack figure of
# the committed one within 1 ps.
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl scripts/handoff_sdc_load.tcl

HANDOFF_SDC_tae_head_func  := $(HEAD_SDC)
HANDOFF_SDC_tae_head_shift := $(HEAD_SHIFT_SDC)
HANDOFF_SDC_tae_top_func   := $(TOP_SDC)
HANDOFF_SDC_tae_top_shift  := $(TOP_SHIFT_SDC)

# $(call handoff_head_view_MODE,CORNER) is the partition view that the
# top is timed with in that mode.
handoff_head_view_func  = $(HEAD_RESULTS)/tae_head_$(1).lib
handoff_head_view_shift = $(HANDOFF)/tae_head_shift_$(1).lib

# $(call HANDOFF_SESSION_LEVEL,MODE) and $(call HANDOFF_INPUTS_LEVEL,MODE)
HANDOFF_SESSION_tae_head = SDC_ODB=$(HANDOFF_HEAD_ODB) SDC_SPEF=$(HANDOFF_HEAD_SPEF) \
                           SDC_SLOW_LIBS="$(FLAT_LIBS_slow)" SDC_FAST_LIBS="$(FLAT_LIBS_fast)"
HANDOFF_SESSION_tae_top  = SDC_ODB=$(HANDOFF_TOP_ODB) SDC_SPEF=$(HANDOFF_TOP_SPEF) \
                           SDC_SLOW_LIBS="$(FLAT_LIBS_slow) $(call handoff_head_view_$(1),slow)" \
                           SDC_FAST_LIBS="$(FLAT_LIBS_fast) $(call handoff_head_view_$(1),fast)"

HANDOFF_INPUTS_tae_head = $(HANDOFF_HEAD_ODB) $(HANDOFF_HEAD_SPEF)
HANDOFF_INPUTS_tae_top  = $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(call handoff_head_view_$(1),slow) \
                          $(call handoff_head_view_$(1),fast)

# $(call handoff_sdc_rules,LEVEL,MODE)
define handoff_sdc_rules
$(HANDOFF)/$(1)_$(2).sdc: $$(HANDOFF_SDC_$(1)_$(2)) $$(call HANDOFF_INPUTS_$(1),$(2)) $(HANDOFF_SDC_SCRIPTS) tools/sta.mk
	@mkdir -p $(HANDOFF_WORK)
	@$$(call HANDOFF_SESSION_$(1),$(2)) FLAT_TIMER_TCL="$$(FLAT_TIMER_TCL)" SDC_INPUT=$$(HANDOFF_SDC_$(1)_$(2)) \
	  SDC_OUTPUT=$(HANDOFF_WORK)/$(1)_$(2).sdc SDC_FIGURES=$(HANDOFF_WORK)/$(1)_$(2).figures \
	  SDC_TITLE="$(1), $(2) mode" $$(FLAT_TIMER) scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)_$(2)_write.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)_$(2)_write.log; exit 1; }
	@$$(call HANDOFF_SESSION_$(1),$(2)) FLAT_TIMER_TCL="$$(FLAT_TIMER_TCL)" SDC_INPUT=$(HANDOFF_WORK)/$(1)_$(2).sdc \
	  SDC_FIGURES=$(HANDOFF_WORK)/$(1)_$(2).figures SDC_REPORT=$(HANDOFF_WORK)/$(1)_$(2)_check.txt \
	  $$(FLAT_TIMER) scripts/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$(1)_$(2)_check.log 2>&1; \
	  status=$$$$?; echo "$(1) $(2): $$$$(tail -1 $(HANDOFF_WORK)/$(1)_$(2)_check.txt 2>/dev/null)"; \
	  if [ $$$$status -ne 0 ]; then tail -5 $(HANDOFF_WORK)/$(1)_$(2)_check.log; exit 1; fi
	cp $(HANDOFF_WORK)/$(1)_$(2).sdc $$@
endef

$(foreach level,tae_head tae_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# The check must fail on the committed SDC, which sources the sign-off
# SDC library, and on a written SDC with 2 ps more setup uncertainty.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-sdc-bad: $(HANDOFF)/tae_head_func.sdc
	@mkdir -p $(HANDOFF_BAD)
	@cp $(HANDOFF_WORK)/tae_head_func.sdc $(HANDOFF_BAD)/uncertainty.sdc
	@echo 'set_clock_uncertainty -setup 32 [get_clocks clk]' >> $(HANDOFF_BAD)/uncertainty.sdc
	@for input in $(HEAD_SDC) $(HANDOFF_BAD)/uncertainty.sdc; do \
	  name=$$(basename $$input .sdc); \
	  $(HANDOFF_SESSION_tae_head) FLAT_TIMER_TCL="$(FLAT_TIMER_TCL)" SDC_INPUT=$$input \
	    SDC_FIGURES=$(HANDOFF_WORK)/tae_head_func.figures SDC_REPORT=$(HANDOFF_BAD)/$$name.txt \
	    $(FLAT_TIMER) scripts/handoff_sdc_check.tcl > $(HANDOFF_BAD)/$$name.log 2>&1; status=$$?; \
	  grep -m1 'FAIL' $(HANDOFF_BAD)/$$name.txt; \
	  if [ $$status -ne 1 ]; then echo "SDC check did not fail on $$input (exit $$status)"; exit 1; fi; \
	done; echo "SDC check failed on both bad inputs, as it must"

# ----------------------------------------------------------------------------
# Partition abstract against the flat partition
# ----------------------------------------------------------------------------

# The top is timed in both modes at SS and FF, once with the partitions as
# their Liberty views of that mode and once as netlist and SPEF, and the
# slack of every partition pin is compared by port group.
ABSTRACT_BUILD   := $(FLAT_BUILD)/abstract
ABSTRACT_FIGURES := $(foreach side,abstract flat,$(foreach mode,func shift,$(foreach corner,slow fast,\
                      $(ABSTRACT_BUILD)/$(side)_$(mode)_$(corner).txt)))

ABSTRACT_HEAD_LIBS := $(foreach mode,func shift,$(foreach corner,slow fast,$(call handoff_head_view_$(mode),$(corner))))

# Figure files are named SIDE_MODE_CORNER.txt.
abstract_word    = $(word $(1),$(subst _, ,$*))
abstract_session = COMPARE_SIDE=$(call abstract_word,1) COMPARE_FIGURES=$@.new \
                   COMPARE_HEAD_LIB=$(call handoff_head_view_$(call abstract_word,2),$(call abstract_word,3))

$(ABSTRACT_BUILD)/%.txt: $(FLAT_INPUTS) $(ABSTRACT_HEAD_LIBS) scripts/abstract_compare.tcl $(FLAT_SDC_func) $(FLAT_SDC_shift)
	@mkdir -p $(ABSTRACT_BUILD)
	@echo "Abstract comparison session $*"
	@$(call flat_session,$(call abstract_word,2),$(call abstract_word,3),scripts/abstract_compare.tcl,$(abstract_session)) \
	    > $(ABSTRACT_BUILD)/$*.log 2>&1 || { tail -5 $(ABSTRACT_BUILD)/$*.log; exit 1; }
	@mv $@.new $@

abstract-compare: $(ABSTRACT_FIGURES)
	@tclsh scripts/abstract_compare.tcl $(FLAT_BUILD)/abstract_compare.rpt $(ABSTRACT_FIGURES)

# The comparison must fail on a group without pins, on a line that it
# cannot read, and on scan_en left untimed in shift, as the function view
# leaves it.
abstract-compare-bad: $(ABSTRACT_FIGURES)
	@mkdir -p $(ABSTRACT_BUILD)/bad
	@for side in abstract flat; do \
	  grep -v '^PIN [^ ]* scan ' $(ABSTRACT_BUILD)/$${side}_func_slow.txt > $(ABSTRACT_BUILD)/bad/$${side}_func_slow.txt; \
	done
	@sed '3s/^PIN /PIN? /' $(ABSTRACT_BUILD)/flat_shift_fast.txt > $(ABSTRACT_BUILD)/bad/flat_shift_fast.txt
	@sed -E 's/^(PIN [^ ]+ scan scan_en input) [^ ]+ [^ ]+$$/\1 INF INF/' $(ABSTRACT_BUILD)/abstract_shift_slow.txt \
	    > $(ABSTRACT_BUILD)/bad/abstract_shift_slow.txt
	@tclsh scripts/abstract_compare.tcl $(ABSTRACT_BUILD)/bad/report.rpt $(ABSTRACT_BUILD)/bad/abstract_func_slow.txt \
	    $(ABSTRACT_BUILD)/bad/flat_func_slow.txt $(ABSTRACT_BUILD)/abstract_shift_fast.txt \
	    $(ABSTRACT_BUILD)/bad/flat_shift_fast.txt $(ABSTRACT_BUILD)/bad/abstract_shift_slow.txt \
	    $(ABSTRACT_BUILD)/flat_shift_slow.txt > $(ABSTRACT_BUILD)/bad/output.txt; status=$$?; \
	  grep -E 'has no pin|unreadable line|does not time' $(ABSTRACT_BUILD)/bad/output.txt | head -4; \
	  if [ $$status -ne 1 ] || ! grep -q 'group scan has no pin' $(ABSTRACT_BUILD)/bad/output.txt || \
	     ! grep -q 'unreadable line' $(ABSTRACT_BUILD)/bad/output.txt || \
	     [ $$(grep -c 'abstract does not time u_head[0-3]/scan_en, .*(shift slow)' $(ABSTRACT_BUILD)/bad/output.txt) -ne 8 ]; then \
	    echo "abstract comparison did not fail as expected"; exit 1; fi; \
	  echo "abstract comparison failed on all three bad inputs, as it must"

# ----------------------------------------------------------------------------
# Partition views of release 2.1
# ----------------------------------------------------------------------------

# Release 2.3 hands off release 2.1's partition: every partition view must
# equal R119's byte for byte, and a list with one digest changed must fail.
.PHONY: handoff-partition-check handoff-partition-check-bad

HANDOFF_PARTITION_DIGESTS := scripts/partition_digests.txt

handoff-partition-check: $(HANDOFF)/SHA256SUMS $(HANDOFF_PARTITION_DIGESTS)
	@cd $(HANDOFF) && grep -v '^#' $(abspath $(HANDOFF_PARTITION_DIGESTS)) | sha256sum --check --strict
	@echo "every partition view of the hand-off is release 2.1's"

handoff-partition-check-bad: $(HANDOFF)/SHA256SUMS $(HANDOFF_PARTITION_DIGESTS)
	@mkdir -p $(HANDOFF_WORK)/bad
	@grep -v '^#' $(HANDOFF_PARTITION_DIGESTS) | sed '1s/^0/X/;1s/^[1-9a-f]/0/;1s/^X/1/' > $(HANDOFF_WORK)/bad/partition_digests.txt
	@! cmp -s $(HANDOFF_WORK)/bad/partition_digests.txt <(grep -v '^#' $(HANDOFF_PARTITION_DIGESTS)) \
	  || { echo "the bad list equals the committed one"; exit 1; }
	@if (cd $(HANDOFF) && sha256sum --check --strict --quiet $(abspath $(HANDOFF_WORK))/bad/partition_digests.txt); then \
	  echo "a changed partition digest passed"; exit 1; fi
	@echo "the check failed on a changed partition digest, as it must"
