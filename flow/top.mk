# ============================================================================
# top.mk
# Top stages from RTL to the final layout
# ============================================================================

include flow/common/kit.mk
include flow/common/stamps.mk

TOP_BUILD     := build/tae_top
TOP_SOURCES   ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
                 $(sort $(wildcard rtl/head/*.sv))
TOP_SDC       := constraints/tae_top.sdc
TOP_SHIFT_SDC := constraints/tae_top_shift.sdc
TOP_CONFIG    := flow/tae_top/config.mk

TOP_NETLIST   := $(TOP_BUILD)/synth/tae_top.v
TOP_STAMPS    := $(TOP_BUILD)/stamps
TOP_CHECKS    := $(TOP_BUILD)/checks
TOP_FINAL     := $(TOP_BUILD)/final
TOP_WORK      := $(abspath $(TOP_BUILD)/orfs)
TOP_RESULTS   := $(TOP_WORK)/results/asap7/tae_top/base
TOP_LOGS      := $(TOP_WORK)/logs/asap7/tae_top/base

FLOORPLAN_CHECKS := build/floorplan

# The partition enters as a hardened macro, with the views of its own flow.
HEAD_RESULTS  ?= $(abspath build/tae_head/orfs/results/asap7/tae_head/base)
HEAD_LEF      ?= $(HEAD_RESULTS)/tae_head.lef
HEAD_LIB_SLOW ?= $(HEAD_RESULTS)/tae_head_slow.lib
HEAD_LIB_FAST ?= $(HEAD_RESULTS)/tae_head_fast.lib
HEAD_VIEWS    := $(HEAD_LEF) $(HEAD_LIB_SLOW) $(HEAD_LIB_FAST)
HEAD_GDS      ?= build/tae_head/final/tae_head.gds

# The layout flow takes the netlist from synthesis as its own, so its two
# synthesis outputs are marked old and never remade.
TOP_FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) \
                OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
                TOP_NETLIST=$(abspath $(TOP_NETLIST)) HEAD_LEF=$(abspath $(HEAD_LEF)) \
                HEAD_LIB_SLOW=$(abspath $(HEAD_LIB_SLOW)) HEAD_LIB_FAST=$(abspath $(HEAD_LIB_FAST)) \
                HEAD_GDS=$(abspath $(HEAD_GDS)) \
                -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# LEFs that the floorplan check reads
CHECK_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(ASAP7_DIR)/lef/fakeram_256x128.lef

.PHONY: top-synth top-floorplan top-place top-check top-cts top-grt top-route top-eco top-final \
        top-bumps top-floorplan-check floorplan-check floorplan-check-bad top-clean

top-synth:           $(TOP_NETLIST)
top-floorplan:       $(TOP_RESULTS)/2_floorplan.odb
top-place:           $(TOP_RESULTS)/3_place.odb
top-check:           $(TOP_CHECKS)/pass
top-cts:             $(TOP_RESULTS)/4_cts.odb
top-grt:             $(TOP_RESULTS)/5_1_grt.odb
top-route:           $(TOP_RESULTS)/5_route.odb
top-eco:             $(TOP_RESULTS)/5_4_eco.odb
top-final:           $(TOP_FINAL)/tae_top.def $(TOP_FINAL)/tae_top.gds $(TOP_FINAL)/tae_top.v \
                     $(TOP_FINAL)/tae_top.spef
top-bumps:           $(TOP_BUILD)/power_sources.toml
top-floorplan-check: $(FLOORPLAN_CHECKS)/tae_top.txt
floorplan-check:     $(FLOORPLAN_CHECKS)/tae_head.txt

# ----------------------------------------------------------------------------
# Synthesis, with the partition as a black box
# ----------------------------------------------------------------------------

# The partition's boundary is timed with release 2.0's slow view of it,
# which keeps the top's synthesized netlist that release's while the
# partition's layout changes (spare cells in release 2.1). The layout
# stages read the partition's current views.
TOP_SYNTH_HEAD_VIEW := constraints/tae_head_synth_view.lib.gz

$(TOP_STAMPS)/synth: FORCE
	$(call content_stamp,$@,$(TOP_SOURCES) $(TOP_SDC) $(TOP_SYNTH_HEAD_VIEW) tools/synth.tcl flow/common/kit.mk,$(SYNTHESIZE) $(SS_LIBS) $(SYNTH_DONT_USE))

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_BUILD)/synth
	rm -rf $(TOP_BUILD)/synth/stages
	SYNTH_TOP=tae_top \
	SYNTH_SOURCES="$(TOP_SOURCES)" \
	SYNTH_BLACKBOXES=tae_head \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(SS_LIBS) $(TOP_SYNTH_HEAD_VIEW)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@.new \
	SYNTH_REPORTS=$(TOP_BUILD)/synth \
	SYNTH_STAGES=$(TOP_BUILD)/synth/stages \
	SYNTH_THREADS=$(NUM_CORES) \
	$(SYNTHESIZE) > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	$(call replace_if_changed,$@.new,$@)

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, taps and power grid
# ----------------------------------------------------------------------------

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(HEAD_VIEWS) \
                        flow/tae_top/outline.tcl flow/tae_top/macro_place.tcl \
                        flow/tae_top/pdn.tcl flow/tae_top/bump_grid.tcl \
                        flow/tae_top/layer_rc.tcl flow/tae_top/post_floorplan.tcl \
                        flow/common/scan_swap.tcl flow/common/kit.mk

$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) $(HEAD_VIEWS) FORCE
	$(call content_stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(OPENROAD_EXE) $(FLOW_HOME))

# The netlist and the partition's views count by content, through the stamp,
# so that a synthesis or a view run that gives the same files starts no
# layout run.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) do-1_synth do-floorplan
	@sed -n '/^Outline of/,/used after growth/p' $(TOP_LOGS)/2_1_floorplan.log

# ----------------------------------------------------------------------------
# Placement: pins, global placement, scan chains, repair and legal placement
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/place: FORCE
	$(call content_stamp,$@,$(TOP_CONFIG) flow/tae_top/pins.tcl flow/tae_top/post_global_place.tcl \
	    flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/spare_cluster.txt,)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(TOP_FLOW_MAKE) do-place

# ----------------------------------------------------------------------------
# Checks after placement
# ----------------------------------------------------------------------------

# Both modes: an unconstrained endpoint, a query that finds nothing, an
# illegal macro or cell, or an open supply fails the stage. The top's
# western partitions and east SRAM column are mirrored.
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def \
	    ODB_FILE=$< DEF_FILE=$@

$(TOP_CHECKS)/pass: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/common/check_placed.tcl
	@rm -f $@ && mkdir -p $(TOP_CHECKS)
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=check_func \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_MODE=func CHECK_SDC=$(abspath $(TOP_SDC)) \
	    CHECK_ORIENTS="R0 MY" CHECK_ASYNC_INPUTS="rst_n ring_rst_n scan_in*" CHECK_REPORT=$(abspath $(TOP_CHECKS))/func.txt
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=check_shift \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_MODE=shift CHECK_SDC=$(abspath $(TOP_SHIFT_SDC)) \
	    CHECK_ORIENTS="R0 MY" CHECK_ASYNC_INPUTS="rst_n ring_rst_n" CHECK_REPORT=$(abspath $(TOP_CHECKS))/shift.txt
	@cat $(TOP_CHECKS)/func.txt $(TOP_CHECKS)/shift.txt > $@

# The scan inputs are static only in function mode. In shift they carry
# the tester's budget, so a shift SDC that lost their input delays must
# fail the check.
.PHONY: top-check-bad

top-check-bad: $(TOP_RESULTS)/3_place.odb
	@rm -rf $(TOP_CHECKS)/bad && mkdir -p $(TOP_CHECKS)/bad
	grep -v 'set_input_delay.*chain_in' $(TOP_SHIFT_SDC) > $(TOP_CHECKS)/bad/shift_no_scan_in.sdc
	@if $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=check_shift_bad \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_MODE=shift CHECK_SDC=$(abspath $(TOP_CHECKS))/bad/shift_no_scan_in.sdc \
	    CHECK_ORIENTS="R0 MY" CHECK_ASYNC_INPUTS="rst_n ring_rst_n" CHECK_REPORT=$(abspath $(TOP_CHECKS))/bad/shift.txt \
	    > $(TOP_CHECKS)/bad/shift.log 2>&1; then \
	  echo "placement check passed a shift SDC without scan input delays"; exit 1; fi
	@grep '^FAIL' $(TOP_CHECKS)/bad/shift.txt
	@echo "placement check failed on the shift SDC without scan input delays, as it must"

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/cts: FORCE
	$(call content_stamp,$@,$(TOP_CONFIG) $(TOP_SDC) flow/tae_top/pre_cts.tcl flow/tae_top/post_cts.tcl \
	    flow/common/scan_restitch.tcl,)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_FLOW_MAKE) do-cts

$(TOP_STAMPS)/route: FORCE
	$(call content_stamp,$@,$(TOP_CONFIG) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/tae_top/post_global_route.tcl \
	    flow/tae_top/shift_hold.tcl,)

# Global routing alone, to judge congestion and timing before the router.
# Hold is then repaired in shift as well.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route
	$(TOP_FLOW_MAKE) do-grt
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/tae_top/shift_hold.tcl) RUN_LOG_NAME_STEM=5_1_grt_shift

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW_MAKE) do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database, a stage of its own. Its margins are
# the grade's targets at sign-off with 5 ps for the extraction's spread,
# and on hold 6 ps more for the shift mode's later input reference (R84).
TOP_ECO_SETUP_MARGIN := 15
TOP_ECO_HOLD_MARGIN  := 16

$(TOP_STAMPS)/eco: FORCE
	$(call content_stamp,$@,flow/common/eco_timing.tcl $(TOP_SDC),$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(ECO_DELAY_CELL))

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/common/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_START_ODB=$(TOP_RESULTS)/5_3_fillcell.odb ECO_SDC=$(abspath $(TOP_SDC)) \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_RESULT_ODB=$@.new \
	    > $(TOP_BUILD)/eco_timing.log 2>&1 || { tail -30 $(TOP_BUILD)/eco_timing.log; exit 1; }
	@grep '^ECO timing' $(TOP_BUILD)/eco_timing.log
	mv $@.new $@

# TOP_ECO=0 takes the routed database without the ECO, to compare.
TOP_ECO ?= 1
TOP_ROUTED := $(if $(filter 1,$(TOP_ECO)),$(TOP_RESULTS)/5_4_eco.odb,$(TOP_RESULTS)/5_3_fillcell.odb)

$(TOP_RESULTS)/5_route.odb: $(TOP_ROUTED)
	cp $< $@
	$(TOP_FLOW_MAKE) do-5_route.sdc

# ----------------------------------------------------------------------------
# Final layout, with the partitions' GDS merged in
# ----------------------------------------------------------------------------

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(HEAD_GDS)
	$(TOP_FLOW_MAKE) do-finish do-gds

# The final stage also writes the extraction.
$(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb
	@test -f $@

$(TOP_FINAL)/tae_top.%: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.$* $@

# ----------------------------------------------------------------------------
# Bump feed points for sign-off
# ----------------------------------------------------------------------------

$(TOP_BUILD)/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb flow/tae_top/bumps.tcl flow/tae_top/bump_grid.tcl
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/tae_top/bumps.tcl) RUN_LOG_NAME_STEM=bumps \
	    BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_SOURCES=$(abspath $@)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# The checker reads DEF.
$(FLOORPLAN_CHECKS)/tae_top.def: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(FLOORPLAN_CHECKS)
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	    ODB_FILE=$< DEF_FILE=$(abspath $@)

$(FLOORPLAN_CHECKS)/tae_head.def: $(HEAD_RESULTS)/3_place.odb
	@mkdir -p $(FLOORPLAN_CHECKS)
	$(HEAD_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	    ODB_FILE=$< DEF_FILE=$(abspath $@)

# Both levels' chains are stitched in their placement.
$(FLOORPLAN_CHECKS)/tae_head.txt: $(FLOORPLAN_CHECKS)/tae_head.def scripts/check_floorplan.py flow/tae_head/config.mk
	$(PYTHON) scripts/check_floorplan.py --partition $< --chains \
	    $(addprefix --lef ,$(CHECK_LEFS)) > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

$(FLOORPLAN_CHECKS)/tae_top.txt: $(FLOORPLAN_CHECKS)/tae_top.def $(FLOORPLAN_CHECKS)/tae_head.def $(HEAD_LEF) \
                                 scripts/check_floorplan.py $(TOP_CONFIG) flow/tae_head/config.mk
	$(PYTHON) scripts/check_floorplan.py --top $< --partition $(FLOORPLAN_CHECKS)/tae_head.def --chains \
	    $(addprefix --lef ,$(CHECK_LEFS) $(HEAD_LEF)) > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

# The check must fail on a floorplan with an unmirrored western partition
# and a turned SRAM, and on exactly those checks.
FLOORPLAN_BAD := tests/cases/floorplan_bad

floorplan-check-bad: scripts/check_floorplan.py
	@mkdir -p $(FLOORPLAN_CHECKS)
	@$(PYTHON) scripts/check_floorplan.py --top $(FLOORPLAN_BAD)/tae_top.def \
	    --lef $(ASAP7_DIR)/lef/fakeram_256x128.lef --lef $(FLOORPLAN_BAD)/tae_head.lef \
	    > $(FLOORPLAN_CHECKS)/bad.txt; status=$$?; cat $(FLOORPLAN_CHECKS)/bad.txt; \
	  awk '/^FAIL/ { name = substr($$0, 7, 28); sub(/ +$$/, "", name); print name }' \
	    $(FLOORPLAN_CHECKS)/bad.txt > $(FLOORPLAN_CHECKS)/bad.failed; \
	  if [ $$status -ne 1 ] || ! diff -u $(FLOORPLAN_BAD)/expected.txt $(FLOORPLAN_CHECKS)/bad.failed; then \
	    echo "floorplan check did not fail as expected on $(FLOORPLAN_BAD)"; exit 1; fi

top-clean:
	rm -rf $(TOP_BUILD) $(FLOORPLAN_CHECKS)
