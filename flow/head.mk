# ============================================================================
# head.mk
# Partition stages from RTL to the final layout
# ============================================================================

include flow/common/kit.mk
include flow/common/stamps.mk

HEAD_BUILD     := build/tae_head
HEAD_SOURCES   ?= $(sort $(wildcard rtl/head/*.sv)) \
                  rtl/common/tae_sram_256x128.sv rtl/common/tae_clock_gate.sv
HEAD_SDC       := constraints/tae_head.sdc
HEAD_SHIFT_SDC := constraints/tae_head_shift.sdc
HEAD_CONFIG    := flow/tae_head/config.mk

HEAD_NETLIST   := $(HEAD_BUILD)/synth/tae_head.v
HEAD_STAMPS    := $(HEAD_BUILD)/stamps
HEAD_CHECKS    := $(HEAD_BUILD)/checks
HEAD_FINAL     := $(HEAD_BUILD)/final
HEAD_WORK      := $(abspath $(HEAD_BUILD)/orfs)
HEAD_RESULTS   := $(HEAD_WORK)/results/asap7/tae_head/base
HEAD_VIEWS     := $(HEAD_RESULTS)/tae_head.lef $(HEAD_RESULTS)/tae_head_slow.lib \
                  $(HEAD_RESULTS)/tae_head_typ.lib $(HEAD_RESULTS)/tae_head_fast.lib

# The layout flow takes the netlist from synthesis as its own, so its two
# synthesis outputs are marked old and never remade. Its stages run one at
# a time under any -j, since two of them given in one call race.
HEAD_FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(HEAD_CONFIG)) WORK_HOME=$(HEAD_WORK) \
                 OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
                 DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
                 -o $(HEAD_RESULTS)/1_2_yosys.v -o $(HEAD_RESULTS)/1_2_yosys.sdc

.PHONY: head-synth head-floorplan head-place head-check head-early head-cts head-grt head-route \
        head-final head-views head-equiv head-equiv-placed head-clean

head-synth:     $(HEAD_NETLIST)
head-floorplan: $(HEAD_RESULTS)/2_floorplan.odb
head-place:     $(HEAD_RESULTS)/3_place.odb
head-check:     $(HEAD_CHECKS)/pass
head-cts:       $(HEAD_RESULTS)/4_cts.odb
head-route:     $(HEAD_RESULTS)/5_route.odb
head-final:     $(HEAD_FINAL)/tae_head.def $(HEAD_FINAL)/tae_head.gds $(HEAD_FINAL)/tae_head.v
head-views:     $(HEAD_VIEWS)

head-clean:
	rm -rf $(HEAD_BUILD)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(HEAD_STAMPS)/synth: FORCE
	$(call content_stamp,$@,$(HEAD_SOURCES) $(HEAD_SDC) tools/synth.tcl flow/common/kit.mk,$(SYNTH_VERSION) $(SS_LIBS) $(SYNTH_DONT_USE))

$(HEAD_NETLIST): $(HEAD_STAMPS)/synth
	@mkdir -p $(HEAD_BUILD)/synth
	rm -rf $(HEAD_BUILD)/synth/stages
	SYNTH_TOP=tae_head \
	SYNTH_SOURCES="$(HEAD_SOURCES)" \
	SYNTH_SDC=$(HEAD_SDC) \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@.new \
	SYNTH_REPORTS=$(HEAD_BUILD)/synth \
	SYNTH_STAGES=$(HEAD_BUILD)/synth/stages \
	SYNTH_THREADS=$(NUM_CORES) \
	$(SYNTHESIZE) > $(HEAD_BUILD)/synth/synth.log 2>&1 || { tail -20 $(HEAD_BUILD)/synth/synth.log; exit 1; }
	$(call replace_if_changed,$@.new,$@)
	@awk '/^ *[0-9]+ +[0-9.]+ +[A-Za-z]/ && $$3 != "cells" { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	     END { printf "Synthesis: %d cells, %.1f%% SLVT\n", cells, 100 * slvt / cells }' \
	     $(HEAD_BUILD)/synth/synth_cells.txt | tee $(HEAD_BUILD)/synth/vt_mix.txt

# ----------------------------------------------------------------------------
# Floorplan: die, SRAMs, pins, scan flops, taps and power grid
# ----------------------------------------------------------------------------

HEAD_FLOORPLAN_INPUTS := $(HEAD_NETLIST) $(HEAD_SDC) $(HEAD_CONFIG) \
                         flow/tae_head/pre_floorplan.tcl flow/tae_head/floorplan_size.tcl \
                         flow/tae_head/post_floorplan.tcl flow/tae_head/macro_place.tcl \
                         flow/tae_head/pdn.tcl flow/common/scan_swap.tcl flow/common/kit.mk

$(HEAD_STAMPS)/floorplan: $(HEAD_NETLIST) FORCE
	$(call content_stamp,$@,$(HEAD_FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(FLOW_HOME) $(LAYOUT_DONT_USE))

$(HEAD_RESULTS)/2_floorplan.odb: $(HEAD_STAMPS)/floorplan
	@mkdir -p $(HEAD_RESULTS)
	cp $(HEAD_NETLIST) $(HEAD_RESULTS)/1_2_yosys.v
	cp $(HEAD_SDC) $(HEAD_RESULTS)/1_2_yosys.sdc
	$(HEAD_FLOW_MAKE) do-1_synth do-floorplan

# ----------------------------------------------------------------------------
# Placement: global placement, scan chains, repair and legal placement
# ----------------------------------------------------------------------------

$(HEAD_STAMPS)/place: FORCE
	$(call content_stamp,$@,$(HEAD_CONFIG) flow/tae_head/post_global_place.tcl flow/common/scan_stitch.tcl \
	    flow/common/spares.tcl flow/common/spare_cluster.txt,)

$(HEAD_RESULTS)/3_place.odb: $(HEAD_RESULTS)/2_floorplan.odb $(HEAD_STAMPS)/place
	$(HEAD_FLOW_MAKE) do-place

# Sign-off reads a layout as DEF.
$(HEAD_RESULTS)/3_place.def: $(HEAD_RESULTS)/3_place.odb
	$(HEAD_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def \
	    ODB_FILE=$< DEF_FILE=$@

# ----------------------------------------------------------------------------
# Checks after placement
# ----------------------------------------------------------------------------

# In both modes, an unconstrained endpoint, a query that finds nothing, an
# illegal macro or cell, or an open supply fails the stage.
$(HEAD_STAMPS)/check: FORCE
	$(call content_stamp,$@,$(HEAD_SDC) $(HEAD_SHIFT_SDC) flow/common/check_placed.tcl,)

$(HEAD_CHECKS)/pass: $(HEAD_RESULTS)/3_place.odb $(HEAD_STAMPS)/check
	@rm -f $@ && mkdir -p $(HEAD_CHECKS)
	$(HEAD_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=check_func \
	    CHECK_ODB=$(HEAD_RESULTS)/3_place.odb CHECK_MODE=func CHECK_SDC=$(abspath $(HEAD_SDC)) \
	    CHECK_REPORT=$(abspath $(HEAD_CHECKS))/func.txt
	$(HEAD_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=check_shift \
	    CHECK_ODB=$(HEAD_RESULTS)/3_place.odb CHECK_MODE=shift CHECK_SDC=$(abspath $(HEAD_SHIFT_SDC)) \
	    CHECK_REPORT=$(abspath $(HEAD_CHECKS))/shift.txt
	@cat $(HEAD_CHECKS)/func.txt $(HEAD_CHECKS)/shift.txt > $@

# Sign-off's early checks of constraints and taps on the placed DEF
head-early: $(HEAD_RESULTS)/3_place.def
	signoff run signoff/tae_head.toml --early $<

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

$(HEAD_STAMPS)/cts: FORCE
	$(call content_stamp,$@,$(HEAD_CONFIG) $(HEAD_SDC) $(HEAD_SHIFT_SDC) flow/tae_head/post_cts.tcl flow/common/scan_restitch.tcl,)

$(HEAD_RESULTS)/4_cts.odb: $(HEAD_RESULTS)/3_place.odb $(HEAD_STAMPS)/cts
	$(HEAD_FLOW_MAKE) do-cts

# Global routing alone, where layout changes are judged
$(HEAD_RESULTS)/5_1_grt.odb: $(HEAD_RESULTS)/4_cts.odb
	$(HEAD_FLOW_MAKE) do-5_1_grt

head-grt: $(HEAD_RESULTS)/5_1_grt.odb

$(HEAD_RESULTS)/5_3_fillcell.odb: $(HEAD_RESULTS)/4_cts.odb
	$(HEAD_FLOW_MAKE) do-5_1_grt do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database, a stage of its own. Its margins are
# the grade's targets at sign-off with 5 ps for the extraction's spread.
HEAD_ECO_SETUP_MARGIN := 15
HEAD_ECO_HOLD_MARGIN  := 10
ECO_DELAY_CELL        := HB1xp67_ASAP7_75t_R

$(HEAD_STAMPS)/eco: FORCE
	$(call content_stamp,$@,flow/common/eco_timing.tcl $(HEAD_SDC),$(HEAD_ECO_SETUP_MARGIN) $(HEAD_ECO_HOLD_MARGIN) $(ECO_DELAY_CELL))

$(HEAD_RESULTS)/5_4_eco.odb: $(HEAD_RESULTS)/5_3_fillcell.odb $(HEAD_STAMPS)/eco
	$(HEAD_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/common/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_START_ODB=$(HEAD_RESULTS)/5_3_fillcell.odb ECO_SDC=$(abspath $(HEAD_SDC)) \
	    ECO_SETUP_MARGIN=$(HEAD_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(HEAD_ECO_HOLD_MARGIN) \
	    ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_RESULT_ODB=$@.new \
	    > $(HEAD_BUILD)/eco_timing.log 2>&1 || { tail -30 $(HEAD_BUILD)/eco_timing.log; exit 1; }
	@grep '^ECO timing' $(HEAD_BUILD)/eco_timing.log
	mv $@.new $@

$(HEAD_RESULTS)/5_route.odb: $(HEAD_RESULTS)/5_4_eco.odb
	cp $< $@
	$(HEAD_FLOW_MAKE) do-5_route.sdc

# ----------------------------------------------------------------------------
# Final layout and the views for the top
# ----------------------------------------------------------------------------

$(HEAD_RESULTS)/6_final.odb: $(HEAD_RESULTS)/5_route.odb
	$(HEAD_FLOW_MAKE) do-finish do-gds

# The final stage also writes the extraction.
$(HEAD_RESULTS)/6_final.spef: $(HEAD_RESULTS)/6_final.odb
	@test -f $@

$(HEAD_FINAL)/tae_head.%: $(HEAD_RESULTS)/6_final.odb
	@mkdir -p $(HEAD_FINAL)
	cp $(HEAD_RESULTS)/6_final.$* $@

$(HEAD_STAMPS)/views: FORCE
	$(call content_stamp,$@,$(HEAD_SDC) flow/common/write_views.tcl,)

# One session a corner. The slow one also writes the abstract.
$(HEAD_RESULTS)/tae_head_%.lib: $(HEAD_RESULTS)/6_final.odb $(HEAD_STAMPS)/views
	$(HEAD_FLOW_MAKE) run CORNERS=$* RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$* \
	    VIEW_ODB=$(HEAD_RESULTS)/6_final.odb VIEW_SPEF=$(HEAD_RESULTS)/6_final.spef \
	    VIEW_SDC=$(abspath $(HEAD_SDC)) VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(HEAD_RESULTS)/tae_head.lef)

$(HEAD_RESULTS)/tae_head.lef: $(HEAD_RESULTS)/tae_head_slow.lib

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

$(HEAD_STAMPS)/netlist: FORCE
	$(call content_stamp,$@,flow/common/write_netlist.tcl,)

$(HEAD_RESULTS)/3_place.v: $(HEAD_RESULTS)/3_place.odb $(HEAD_STAMPS)/netlist
	$(HEAD_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/common/write_netlist.tcl) RUN_LOG_NAME_STEM=3_place_netlist \
	    NETLIST_ODB=$< NETLIST_FILE=$@

# The synthesized netlist, and the placed one with its scan chains
$(eval $(call equivalence_rules,head-equiv,tae_head,$(HEAD_SOURCES),$(HEAD_NETLIST),$(HEAD_BUILD)/synth/stages,$(HEAD_BUILD)/equivalence/synth,$(SS_LIBS),clk))
$(eval $(call equivalence_rules,head-equiv-placed,tae_head,$(HEAD_SOURCES),$(HEAD_RESULTS)/3_place.v,$(HEAD_BUILD)/synth/stages,$(HEAD_BUILD)/equivalence/placed,$(SS_LIBS),clk,scan_out,rst_n))
