# ============================================================================
# checks_power.mk
# Idle power and static IR drop checks
# ============================================================================

include tools/power.mk

POWER_BUILD := build/power

.PHONY: idle-power ir-drop idle-power-bad ir-drop-bad power-clean

idle-power: $(POWER_BUILD)/idle_power.txt
ir-drop:    $(POWER_BUILD)/ir_drop.txt

power-clean:
	rm -rf $(POWER_BUILD)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

IDLE_LIMIT_PCT      := 15
IR_LIMIT_PCT        := 3
IR_PARTITION_PCT    := 0.5
IR_TOP_PCT          := 1.9
IR_POWER_SCALE      := 1.25
SRAM_ACTIVE_MW      := 8.0
SRAM_IDLE_MW        := 0.3

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The top is taken at its final layout once it exists, else at placement,
# where its wires are estimated and its clock tree is missing.
POWER_TOP_STAGE := $(if $(wildcard $(RELEASE_TOP_RESULTS)/6_final.odb),6_final,3_place)
POWER_TOP_DB    := $(if $(filter 6_final,$(POWER_TOP_STAGE)),$(RELEASE_TOP_RESULTS),$(TOP_RESULTS))/$(POWER_TOP_STAGE).odb
POWER_TOP_SPEF  := $(if $(filter 6_final,$(POWER_TOP_STAGE)),$(RELEASE_TOP_RESULTS)/6_final.spef)
POWER_HEAD_DB   := $(HEAD_RESULTS)/6_final.odb
POWER_HEAD_SPEF := $(HEAD_RESULTS)/6_final.spef

# The layouts are read as they stand and never rebuilt from here, since
# their own targets may be running. A change of content redoes the checks.
POWER_LAYOUTS := $(POWER_TOP_DB) $(POWER_TOP_SPEF) $(POWER_HEAD_DB) $(POWER_HEAD_SPEF) \
                 $(HEAD_FINAL)/tae_head.v $(HEAD_RESULTS)/tae_head_typ.lib
LAYOUT_STAMP  := $(POWER_BUILD)/stamps/layouts

$(LAYOUT_STAMP): FORCE
	@for file in $(POWER_LAYOUTS); do [ -r $$file ] || { echo "FAIL  cannot read $$file"; exit 1; }; done
	$(call content_stamp,$@,$(POWER_LAYOUTS),$(POWER_TOP_STAGE))

# Power is taken at the typical corner, as sign-off does, with the
# partition's typical view at the top.
asap7_tt_libs = $(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
                $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz
POWER_LIBS     := $(foreach vt,$(SYNTH_VTS),$(call asap7_tt_libs,$(vt))) $(SRAM_LIB)
POWER_TOP_LIBS := $(POWER_LIBS) $(HEAD_RESULTS)/tae_head_typ.lib
POWER_SUPPLY_V := 0.7

# Layer resistance of the kit, with M8 and M9 from the extraction rules
POWER_LAYER_RC := flow/tae_top/layer_rc.tcl

HEADS       := u_head0 u_head1 u_head2 u_head3
HEAD_SCOPES  = $(foreach head,$(HEADS),$(1)/$(head))

# ----------------------------------------------------------------------------
# Gate-level simulation of the engine
# ----------------------------------------------------------------------------

POWER_BENCH := tb/fakeram_256x128.v tb/tae_tb_pkg.sv tb/tae_ring_master.sv tb/tae_scoreboard.sv tb/tae_tb.sv
CELL_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v))

$(POWER_BUILD)/cells.v: scripts/power_windows_cells.tcl $(CELL_MODELS)
	@mkdir -p $(POWER_BUILD)
	tclsh scripts/power_windows_cells.tcl $@ $(CELL_MODELS)

$(POWER_BUILD)/tae_top.v: $(LAYOUT_STAMP) flow/common/write_netlist.tcl
	@mkdir -p $(POWER_BUILD)
	NETLIST_ODB=$(POWER_TOP_DB) NETLIST_FILE=$(abspath $@) \
	  $(POWER_SHELL) flow/common/write_netlist.tcl > $(POWER_BUILD)/tae_top_netlist.log 2>&1 \
	  || { tail -5 $(POWER_BUILD)/tae_top_netlist.log; exit 1; }

POWER_NETLISTS := $(POWER_BUILD)/tae_top.v $(HEAD_FINAL)/tae_head.v $(POWER_BUILD)/cells.v

# The lists name files from the checkout's root, where the simulator runs,
# so that a copied build reads its own netlists.
$(POWER_BUILD)/workload.f: $(LAYOUT_STAMP) $(POWER_BUILD)/tae_top.v $(POWER_BUILD)/cells.v $(POWER_BENCH)
	printf '%s\n' $(POWER_BENCH) $(POWER_NETLISTS) > $@

$(POWER_BUILD)/shift.f: $(LAYOUT_STAMP) $(POWER_BUILD)/tae_top.v $(POWER_BUILD)/cells.v tests/cases/power_shift_tb.sv
	printf '%s\n' tb/fakeram_256x128.v tests/cases/power_shift_tb.sv $(POWER_NETLISTS) > $@

# $(call check_run,LOG,STATUS,END) fails on a testbench error, or on a run
# that did not end by END (finish or timeout).
define check_run
	@if grep -q '^ERROR' $(1); then grep -m5 '^ERROR' $(1); echo "FAIL  errors in $(1)"; exit 1; fi
	@if ! sed -n 2p $(2) | grep -q '^$(3) '; then \
	  echo "FAIL  $(1) ended with \"$$(tr '\n' ' ' < $(2))\", not by $(3)"; exit 1; fi
endef

# The whole workload on the netlists, which also gives the two windows
$(POWER_BUILD)/workload.log: $(POWER_BUILD)/workload.f
	$(GATE_SIMULATE) -f $< --top tae_tb +test=workload \
	  $(call run_status,$(POWER_BUILD)/workload.status) > $@.new 2>&1 || true
	$(call check_run,$@.new,$(POWER_BUILD)/workload.status,finish)
	@grep -q '^BENCH PASS' $@.new || { tail -5 $@.new; echo "FAIL  workload on the netlists"; exit 1; }
	@mv $@.new $@
	@grep '^FIGURE\|^SUMMARY' $@

# Window limits in ps: "peak FROM TO" and "idle FROM TO"
$(POWER_BUILD)/windows.txt: $(POWER_BUILD)/workload.log
	awk '/^FIGURE (peak|idle)_(start|end)_ns/ { split($$2, name, "_"); \
	       time[name[1] "_" name[2]] = sprintf("%.0f", $$3 * 1000) } \
	     END { if (length(time) != 4) exit 1; \
	           print "peak", time["peak_start"], time["peak_end"]; \
	           print "idle", time["idle_start"], time["idle_end"] }' $< > $@ \
	  || { echo "FAIL  no window figures in $<"; rm -f $@; exit 1; }
	@cat $@

# Activity of one window. The run stops at the window's end.
$(POWER_BUILD)/%.saif: $(POWER_BUILD)/windows.txt $(POWER_BUILD)/workload.f
	read -r from to <<< "$$(awk '$$1 == "$*" { print $$2, $$3 }' $<)"; \
	$(GATE_SIMULATE) -f $(POWER_BUILD)/workload.f --top tae_tb +test=workload \
	  $(call activity_window,$@.new,tae_tb.dut,$$from,$$to) \
	  $(call run_status,$(POWER_BUILD)/$*.status) > $(POWER_BUILD)/$*.log 2>&1 || true
	$(call check_run,$(POWER_BUILD)/$*.log,$(POWER_BUILD)/$*.status,timeout)
	@mv $@.new $@

# Scan shift with random chain data: 2,000 cycles fill the chains, and the
# next 2,000 are recorded.
SHIFT_PERIOD_PS := 10000
SHIFT_CYCLES    := 2000

$(POWER_BUILD)/shift.saif: $(POWER_BUILD)/shift.f
	$(GATE_SIMULATE) -f $< --top power_shift_tb +seed=1 +cycles=$$(( 2 * $(SHIFT_CYCLES) + 1 )) \
	  $(call activity_window,$@.new,power_shift_tb.dut,$$(( $(SHIFT_CYCLES) * $(SHIFT_PERIOD_PS) )),$$(( 2 * $(SHIFT_CYCLES) * $(SHIFT_PERIOD_PS) ))) \
	  $(call run_status,$(POWER_BUILD)/shift.status) > $(POWER_BUILD)/shift.log 2>&1 || true
	$(call check_run,$(POWER_BUILD)/shift.log,$(POWER_BUILD)/shift.status,timeout)
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Idle power against peak
# ----------------------------------------------------------------------------

# $(call window_power,LEVEL,DB,SDC,SPEF,LIBS,SCOPES,FIGURES,PEAK,IDLE)
define window_power
	POWER_LEVEL=$(1) POWER_DB=$(2) POWER_SDC=$(3) POWER_SPEF=$(4) POWER_LIBS="$(5)" \
	POWER_SCOPES="$(6)" POWER_FIGURES=$(7) POWER_PEAK_SAIF=$(8) POWER_IDLE_SAIF=$(9) \
	POWER_WORK=$(POWER_BUILD)/work POWER_LAYER_RC=$(POWER_LAYER_RC) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(POWER_SHELL) scripts/power_windows.tcl > $(7:.txt=.log) 2>&1 \
	  || { grep -h 'FAIL\|ERROR\|Error' $(7:.txt=.log) | tail -5; exit 1; }
endef

POWER_WINDOW_SCRIPTS := scripts/power_windows.tcl scripts/power_windows_saif.tcl

$(POWER_BUILD)/idle_head.txt: $(POWER_BUILD)/peak.saif $(POWER_BUILD)/idle.saif $(LAYOUT_STAMP) $(POWER_WINDOW_SCRIPTS)
	$(call window_power,tae_head,$(POWER_HEAD_DB),$(HEAD_SDC),$(POWER_HEAD_SPEF),$(POWER_LIBS),$(call HEAD_SCOPES,tae_tb/dut),$@,$(POWER_BUILD)/peak.saif,$(POWER_BUILD)/idle.saif)

$(POWER_BUILD)/idle_top.txt: $(POWER_BUILD)/peak.saif $(POWER_BUILD)/idle.saif $(LAYOUT_STAMP) $(POWER_WINDOW_SCRIPTS)
	$(call window_power,tae_top,$(POWER_TOP_DB),$(TOP_SDC),$(POWER_TOP_SPEF),$(POWER_TOP_LIBS),tae_tb/dut,$@,$(POWER_BUILD)/peak.saif,$(POWER_BUILD)/idle.saif)

$(POWER_BUILD)/idle_power.txt: $(POWER_BUILD)/idle_head.txt $(POWER_BUILD)/idle_top.txt scripts/power_windows_report.tcl
	tclsh scripts/power_windows_report.tcl $(IDLE_LIMIT_PCT) $(filter %.txt,$^) > $@.new; \
	  status=$$?; cat $@.new; echo "Top level at stage $(POWER_TOP_STAGE)"; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

# The check must fail when the peak window's activity is given as the idle one.
idle-power-bad: $(POWER_BUILD)/peak.saif
	@mkdir -p $(POWER_BUILD)/bad
	@$(call window_power,tae_head,$(POWER_HEAD_DB),$(HEAD_SDC),$(POWER_HEAD_SPEF),$(POWER_LIBS),$(call HEAD_SCOPES,tae_tb/dut),$(POWER_BUILD)/bad/idle_head.txt,$(POWER_BUILD)/peak.saif,$(POWER_BUILD)/peak.saif)
	@if tclsh scripts/power_windows_report.tcl $(IDLE_LIMIT_PCT) $(POWER_BUILD)/bad/idle_head.txt; then \
	  echo "idle power check did not fail on the peak activity"; exit 1; fi

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# Bump points of the analysed top, as its own flow computes them
$(POWER_BUILD)/bumps.toml: $(LAYOUT_STAMP) flow/tae_top/bumps.tcl flow/tae_top/bump_grid.tcl
	@mkdir -p $(POWER_BUILD)
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/tae_top/bumps.tcl) RUN_LOG_NAME_STEM=power_bumps \
	    BUMP_DB=$(POWER_TOP_DB) BUMP_SOURCES=$(abspath $@)

# A point is a square of one M9 strap's width on the strap.
BUMP_POINT_UM := $(shell sed -n 's/^export TOP_MESH_WIDTH *= *//p' $(TOP_CONFIG))

$(POWER_BUILD)/feeds/done: $(POWER_BUILD)/bumps.toml scripts/ir_drop_feeds.tcl
	FEEDS_DB=$(POWER_TOP_DB) FEEDS_BUMPS=$< FEEDS_DIR=$(dir $@) FEEDS_SUPPLY_V=$(POWER_SUPPLY_V) \
	FEEDS_BUMP_SIZE=$(BUMP_POINT_UM) FEEDS_PARTITION=tae_head \
	  $(POWER_SHELL) scripts/ir_drop_feeds.tcl > $(POWER_BUILD)/feeds.log 2>&1 \
	  || { grep -h 'FAIL\|ERROR\|Error' $(POWER_BUILD)/feeds.log | tail -5; exit 1; }
	@grep -v '^read\|generated-by' $(POWER_BUILD)/feeds.log
	@touch $@

# $(call grid_drop,LEVEL,MODE,DB,SDC,SPEF,LIBS,SAIF,CASES,OUTPUT,SOURCES[,BLOCK_POWER])
define grid_drop
	@mkdir -p $(dir $(9))
	IR_LEVEL=$(1) IR_MODE=$(2) IR_DB=$(3) IR_SDC=$(4) IR_SPEF=$(5) IR_LIBS="$(6)" IR_SAIF=$(7) \
	IR_CASES="$(8)" IR_OUTPUT=$(9) IR_SOURCES=$(10) IR_BLOCK_POWER=$(11) \
	IR_LAYER_RC=$(POWER_LAYER_RC) PLATFORM_DIR=$(ASAP7_DIR) IR_SUPPLY_V=$(POWER_SUPPLY_V) \
	IR_SCALE=$(IR_POWER_SCALE) IR_SRAM_MASTER=fakeram_256x128 \
	IR_SRAM_ACTIVE_MW=$(SRAM_ACTIVE_MW) IR_SRAM_IDLE_MW=$(SRAM_IDLE_MW) \
	  $(POWER_SHELL) scripts/ir_drop.tcl > $(9:.txt=.log) 2>&1 \
	  || { grep -h 'FAIL\|ERROR\|Error' $(9:.txt=.log) | tail -5; exit 1; }
	@grep -h '^tae_' $(9:.txt=.log)
endef

IR_SCRIPTS := scripts/ir_drop.tcl scripts/power_windows_saif.tcl
IR_FEEDS   := $(POWER_BUILD)/feeds
HEAD_CASES  = $(foreach head,$(HEADS),{$(head) $(1)/$(head)})

$(POWER_BUILD)/ir/tae_head.func.txt: $(POWER_BUILD)/peak.saif $(IR_FEEDS)/done $(LAYOUT_STAMP) $(IR_SCRIPTS)
	$(call grid_drop,tae_head,func,$(POWER_HEAD_DB),$(HEAD_SDC),$(POWER_HEAD_SPEF),$(POWER_LIBS),$<,$(call HEAD_CASES,tae_tb/dut),$@,$(IR_FEEDS))

$(POWER_BUILD)/ir/tae_head.shift.txt: $(POWER_BUILD)/shift.saif $(IR_FEEDS)/done $(LAYOUT_STAMP) $(IR_SCRIPTS)
	$(call grid_drop,tae_head,shift,$(POWER_HEAD_DB),$(HEAD_SHIFT_SDC),$(POWER_HEAD_SPEF),$(POWER_LIBS),$<,$(call HEAD_CASES,power_shift_tb/dut),$@,$(IR_FEEDS))

# Each partition copy enters the top with the power of its own analysis.
$(POWER_BUILD)/ir/tae_top.%.txt: $(POWER_BUILD)/ir/tae_head.%.txt $(IR_FEEDS)/done $(LAYOUT_STAMP) $(IR_SCRIPTS)
	$(call grid_drop,tae_top,$*,$(POWER_TOP_DB),$(if $(filter shift,$*),$(TOP_SHIFT_SDC),$(TOP_SDC)),$(POWER_TOP_SPEF),$(POWER_TOP_LIBS),$(POWER_BUILD)/$(if $(filter shift,$*),shift,peak).saif,{top $(if $(filter shift,$*),power_shift_tb,tae_tb)/dut},$@,$(IR_FEEDS),$(<:.txt=.power))

IR_RESULTS := $(foreach level,tae_head tae_top,$(foreach mode,func shift,$(POWER_BUILD)/ir/$(level).$(mode).txt))

$(POWER_BUILD)/ir_drop.txt: $(IR_RESULTS) scripts/ir_drop_report.tcl
	tclsh scripts/ir_drop_report.tcl $(IR_LIMIT_PCT) $(IR_PARTITION_PCT) $(IR_TOP_PCT) $(IR_RESULTS) > $@.new; \
	  status=$$?; cat $@.new; echo "Top level at stage $(POWER_TOP_STAGE)"; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

# The check must fail on a partition fed at a single corner point.
IR_BAD := tests/cases/ir_drop_bad

ir-drop-bad: $(POWER_BUILD)/peak.saif $(IR_RESULTS)
	$(call grid_drop,tae_head,func,$(POWER_HEAD_DB),$(HEAD_SDC),$(POWER_HEAD_SPEF),$(POWER_LIBS),$<,{u_head0 tae_tb/dut/u_head0},$(POWER_BUILD)/bad/tae_head.func.txt,$(IR_BAD))
	@if tclsh scripts/ir_drop_report.tcl $(IR_LIMIT_PCT) $(IR_PARTITION_PCT) $(IR_TOP_PCT) \
	    $(POWER_BUILD)/bad/tae_head.func.txt $(filter-out %/tae_head.func.txt,$(IR_RESULTS)); then \
	  echo "IR drop check did not fail on $(IR_BAD)"; exit 1; fi

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------

# One small picture per level and mode, drawn from the pin voltages of the
# IR analyses above (1.25 times the peak power), VDD and VSS side by side.
# The partition's picture takes the worst of its four copies at each point.
# The pictures are generated files, committed in runs/ with this rule and
# scripts/drop_map.py as their generator.
.PHONY: drop-maps drop-map-bad

DROP_MAPS := $(foreach level,tae_head tae_top,$(foreach mode,func shift,runs/drop_$(level)_$(mode).png))
DROP_DEF_tae_head := $(HEAD_FINAL)/tae_head.def
DROP_DEF_tae_top  := $(RELEASE_TOP_FINAL)/tae_top.def
DROP_CSVS = $(wildcard $(POWER_BUILD)/ir/$(1).$(2).*.$(3).csv)

drop-maps: $(DROP_MAPS)

# runs/drop_LEVEL_MODE.png
runs/drop_%.png: $(IR_RESULTS) scripts/drop_map.py
	@level=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)); mode=$(word 3,$(subst _, ,$*)); \
	  def=$$([ $$level = tae_head ] && echo $(DROP_DEF_tae_head) || echo $(DROP_DEF_tae_top)); \
	  klayout -zz -r scripts/drop_map.py -rd def=$$def -rd supply=$(POWER_SUPPLY_V) -rd out=$@.new.png \
	    -rd vdd="$$(ls $(POWER_BUILD)/ir/$$level.$$mode.*.VDD.csv | tr '\n' ' ')" \
	    -rd vss="$$(ls $(POWER_BUILD)/ir/$$level.$$mode.*.VSS.csv | tr '\n' ' ')" \
	    | tee $(POWER_BUILD)/drop_$*.txt; \
	  if ! grep -q '^DROP MAP scale' $(POWER_BUILD)/drop_$*.txt || [ ! -s $@.new.png ]; then \
	    rm -f $@.new.png; exit 1; fi
	@mv $@.new.png $@

# The map must refuse a voltage file cut short inside a line.
drop-map-bad: $(IR_RESULTS) scripts/drop_map.py
	@mkdir -p $(POWER_BUILD)/bad
	@rm -f $(POWER_BUILD)/bad/cut.png
	@head -c 20000 $(POWER_BUILD)/ir/tae_top.func.top.VDD.csv | sed '$$ s/,[^,]*,[^,]*$$//' \
	    > $(POWER_BUILD)/bad/cut.VDD.csv
	@klayout -zz -r scripts/drop_map.py -rd def=$(DROP_DEF_tae_top) -rd supply=$(POWER_SUPPLY_V) \
	    -rd out=$(POWER_BUILD)/bad/cut.png -rd vdd=$(POWER_BUILD)/bad/cut.VDD.csv \
	    -rd vss=$(POWER_BUILD)/ir/tae_top.func.top.VSS.csv > $(POWER_BUILD)/bad/cut.txt 2>&1; \
	  grep -m1 'DROP MAP ERROR' $(POWER_BUILD)/bad/cut.txt; \
	  if ! grep -q 'DROP MAP ERROR' $(POWER_BUILD)/bad/cut.txt || [ -e $(POWER_BUILD)/bad/cut.png ]; then \
	    echo "drop map did not refuse the cut file"; exit 1; fi; \
	  echo "drop map refused the cut file, as it must"
