# ============================================================================
# eco1.mk
# ECO 1 on release 1.1's routed top
# ============================================================================

ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_START   := $(ECO1_BUILD)/start/tae_top.odb
ECO1_START_DEF := $(ECO1_BUILD)/start/tae_top.def
ECO1_NETLIST := $(ECO1_BUILD)/synth/tae_top.v
ECO1_WORK    := $(abspath $(ECO1_BUILD)/orfs)
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/tae_top/base
ECO1_LOGS    := $(ECO1_WORK)/logs/asap7/tae_top/base
ECO1_FINAL   := $(ECO1_BUILD)/final

ECO1_SOURCES := $(addprefix $(ECO1_SRC)/,$(TOP_SOURCES))
ECO1_ORIGINAL := $(TOP_SOURCES) $(sort $(wildcard tb/*)) model/tae_model.py design.json \
                 tests/cases/model_vectors.hex

# Hold delay cells of the ring data bits and of the held clears into the
# core (freed for hold repair, as in the flow)
ECO1_DATA_DELAY     := HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
ECO1_CROSSING_DELAY := HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The final stage reads the top's own configuration, in a work folder of
# its own.
ECO1_FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(ECO1_WORK) \
                 OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
                 DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
                 TOP_NETLIST=$(abspath $(ECO1_NETLIST)) HEAD_LEF=$(abspath $(HEAD_LEF)) \
                 HEAD_LIB_SLOW=$(abspath $(HEAD_LIB_SLOW)) HEAD_LIB_FAST=$(abspath $(HEAD_LIB_FAST)) \
                 HEAD_GDS=$(abspath $(HEAD_GDS))

.PHONY: eco1-paths eco1-floorplan-check eco1-design eco1-src eco1-synth eco1-start eco1-route eco1-final

eco1-src:    $(ECO1_SRC)/applied
eco1-design: $(ECO1_BUILD)/design.json
eco1-synth: $(ECO1_NETLIST)
eco1-start: $(ECO1_START) $(ECO1_START_DEF)
eco1-route: $(ECO1_RESULTS)/5_route.odb
eco1-final: $(ECO1_START_DEF) $(ECO1_FINAL)/tae_top.def $(ECO1_FINAL)/tae_top.gds $(ECO1_FINAL)/tae_top.v \
            $(ECO1_FINAL)/tae_top.spef

# ----------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# ----------------------------------------------------------------------------

# A patch must apply exactly, without offset or fuzz.
$(ECO1_STAMPS)/src: FORCE
	$(call content_stamp,$@,$(ECO1_ORIGINAL) $(ECO1_PATCHES) eco/eco1/eco1.mk,)

$(ECO1_SRC)/applied: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests/cases
	cp -r rtl tb model design.json $(ECO1_SRC)/
	cp tests/cases/model_vectors.hex $(ECO1_SRC)/tests/cases/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO1_SRC)/patch.log 2>&1 \
	    && ! grep -q -E 'offset|fuzz' $(ECO1_SRC)/patch.log \
	    || { cat $(ECO1_SRC)/patch.log; echo "$$patch does not apply exactly"; exit 1; }; \
	done
	touch $@

# Sign-off reads the patched copy through a design file of its own.
$(ECO1_BUILD)/design.json: $(ECO1_SRC)/applied eco/eco1/design_file.py
	$(PYTHON) eco/eco1/design_file.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the netlist the ECO is judged against
# ----------------------------------------------------------------------------

$(ECO1_STAMPS)/synth: $(ECO1_SRC)/applied $(HEAD_LIB_SLOW) FORCE
	$(call content_stamp,$@,$(ECO1_SOURCES) $(TOP_SDC) $(HEAD_LIB_SLOW) tools/synth.tcl flow/common/kit.mk,$(SYNTH_VERSION) $(SS_LIBS) $(SYNTH_DONT_USE))

$(ECO1_NETLIST): $(ECO1_STAMPS)/synth
	@mkdir -p $(ECO1_BUILD)/synth
	rm -rf $(ECO1_BUILD)/synth/stages
	SYNTH_TOP=tae_top \
	SYNTH_SOURCES="$(ECO1_SOURCES)" \
	SYNTH_BLACKBOXES=tae_head \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(SS_LIBS) $(HEAD_LIB_SLOW)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@.new \
	SYNTH_REPORTS=$(ECO1_BUILD)/synth \
	SYNTH_STAGES=$(ECO1_BUILD)/synth/stages \
	SYNTH_THREADS=$(NUM_CORES) \
	$(SYNTHESIZE) > $(ECO1_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO1_BUILD)/synth/synth.log; exit 1; }
	$(call replace_if_changed,$@.new,$@)

# ----------------------------------------------------------------------------
# Start database: release 1.1's final top
# ----------------------------------------------------------------------------

$(ECO1_START): $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(dir $@)
	cp $< $@.new
	$(call replace_if_changed,$@.new,$@)

# The frozen comparison reads the start as DEF, which any reader of the
# layout takes.
$(ECO1_START_DEF): $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(TOP_RESULTS)/6_final.def $@.new
	$(call replace_if_changed,$@.new,$@)

# ----------------------------------------------------------------------------
# The change, its placement and routing
# ----------------------------------------------------------------------------

$(ECO1_STAMPS)/route: $(ECO1_START) FORCE
	$(call content_stamp,$@,$(ECO1_START) eco/eco1/eco1.tcl $(TOP_SDC) $(TOP_CONFIG) flow/common/kit.mk,$(LAYOUT_VERSION) $(ECO1_DATA_DELAY) $(ECO1_CROSSING_DELAY))

$(ECO1_RESULTS)/5_route.odb: $(ECO1_STAMPS)/route
	@mkdir -p $(ECO1_RESULTS)
	$(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco1/eco1.tcl) RUN_LOG_NAME_STEM=eco1 \
	    ECO_START_ODB=$(abspath $(ECO1_START)) ECO_SDC=$(abspath $(TOP_SDC)) ECO_RESULT_ODB=$@.new ECO_DATA_DELAY="$(ECO1_DATA_DELAY)" ECO_CROSSING_DELAY="$(ECO1_CROSSING_DELAY)" \
	    > $(ECO1_BUILD)/eco1.log 2>&1 || { tail -30 $(ECO1_BUILD)/eco1.log; exit 1; }
	@grep '^ECO 1:' $(ECO1_BUILD)/eco1.log
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	mv $@.new $@

# ----------------------------------------------------------------------------
# Final layout, with the partitions' GDS merged in
# ----------------------------------------------------------------------------

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/5_route.odb $(HEAD_GDS)
	$(ECO1_FLOW_MAKE) do-finish do-gds

$(ECO1_RESULTS)/6_final.spef: $(ECO1_RESULTS)/6_final.odb
	@test -f $@

$(ECO1_FINAL)/tae_top.%: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.$* $@

# ----------------------------------------------------------------------------
# Slack of the new and changed paths, a session for each mode and corner
# ----------------------------------------------------------------------------

ECO1_PATHS := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO1_BUILD)/paths/$(mode)_$(corner).txt))

eco1-paths: $(ECO1_BUILD)/paths.txt

$(ECO1_BUILD)/paths.txt: $(ECO1_PATHS)
	cat $^ > $@
	@cat $@

$(ECO1_BUILD)/paths/%.txt: $(ECO1_RESULTS)/6_final.odb eco/eco1/eco1_paths.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	@mkdir -p $(dir $@)
	$(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco1/eco1_paths.tcl) RUN_LOG_NAME_STEM=paths_$* \
	    CORNERS=$(lastword $(subst _, ,$*)) ECO_MODE=$(firstword $(subst _, ,$*)) \
	    ECO_SDC=$(abspath $(if $(filter shift_%,$*),$(TOP_SHIFT_SDC),$(TOP_SDC))) \
	    ECO_FINAL_ODB=$(ECO1_RESULTS)/6_final.odb ECO_SPEF=$(ECO1_RESULTS)/6_final.spef \
	    ECO_REPORT=$(abspath $@) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the final layout
# ----------------------------------------------------------------------------

eco1-floorplan-check: $(ECO1_BUILD)/floorplan.txt

$(ECO1_BUILD)/floorplan.txt: $(ECO1_FINAL)/tae_top.def $(FLOORPLAN_CHECKS)/tae_head.def $(HEAD_LEF) \
                             scripts/check_floorplan.py $(TOP_CONFIG) flow/tae_head/config.mk
	$(PYTHON) scripts/check_floorplan.py --top $< --partition $(FLOORPLAN_CHECKS)/tae_head.def --chains \
	    $(addprefix --lef ,$(CHECK_LEFS) $(HEAD_LEF)) > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

# ----------------------------------------------------------------------------
# The patched testbench on the released RTL
# ----------------------------------------------------------------------------

# The testbench and model of ECO 1 must fail on release 1.1's RTL, which
# has no clear. eco1-bench-released applies the bench patch alone to a
# copy, runs the sign-off command's design and bench checks on it, and
# passes only if the design check passes, the bench check fails and the
# clear's own checks are among the failures. ECO1_RELEASED_PATCHES names
# the patches applied; with every patch (the bad input) the target fails.
ECO1_REL_BUILD := build/eco1_released
ECO1_RELEASED_PATCHES ?= eco/eco1/bench.patch

.PHONY: eco1-bench-released eco1-bench-released-bad

eco1-bench-released: $(ECO1_REL_BUILD)/verdict.txt

eco1-bench-released-bad:
	! $(MAKE) --no-print-directory eco1-bench-released ECO1_REL_BUILD=build/eco1_released_bad \
	    ECO1_RELEASED_PATCHES="$(ECO1_PATCHES)"
	@echo "eco1-bench-released fails on the patched RTL, as it must"

$(ECO1_REL_BUILD)/verdict.txt: $(ECO1_ORIGINAL) $(ECO1_RELEASED_PATCHES) eco/eco1/design_file.py \
                               signoff/tae_top_eco1.toml
	rm -rf $(ECO1_REL_BUILD) && mkdir -p $(ECO1_REL_BUILD)/src/tests/cases
	cp -r rtl tb model design.json $(ECO1_REL_BUILD)/src/
	cp tests/cases/model_vectors.hex $(ECO1_REL_BUILD)/src/tests/cases/
	for patch in $(ECO1_RELEASED_PATCHES); do \
	  patch -d $(ECO1_REL_BUILD)/src -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO1_REL_BUILD)/patch.log 2>&1 \
	    && ! grep -q -E 'offset|fuzz' $(ECO1_REL_BUILD)/patch.log \
	    || { cat $(ECO1_REL_BUILD)/patch.log; echo "$$patch does not apply exactly"; exit 1; }; \
	done
	$(PYTHON) eco/eco1/design_file.py $(ECO1_REL_BUILD)/src/design.json $(ECO1_REL_BUILD)/src $(ECO1_REL_BUILD)/design.json
	sed 's|^design *=.*|design   = "$(ECO1_REL_BUILD)/design.json"|' signoff/tae_top_eco1.toml > $(ECO1_REL_BUILD)/check.toml
	grep -q '^design   = "$(ECO1_REL_BUILD)/design.json"' $(ECO1_REL_BUILD)/check.toml
	signoff run $(ECO1_REL_BUILD)/check.toml --only design,bench -j $(SIGNOFF_JOBS) \
	    --out $(ECO1_REL_BUILD)/signoff > $(ECO1_REL_BUILD)/signoff.log 2>&1; echo "exit $$?" >> $(ECO1_REL_BUILD)/signoff.log
	@grep -E '^SIGNOFF' $(ECO1_REL_BUILD)/signoff.log
	grep -E '^SIGNOFF FAIL .*failed: bench' $(ECO1_REL_BUILD)/signoff.log | grep -v 'failed: .*design'
	grep -rh 'ERROR: .* status_clear: ' $(ECO1_REL_BUILD)/signoff > $(ECO1_REL_BUILD)/clear_errors.txt
	{ grep -E '^SIGNOFF' $(ECO1_REL_BUILD)/signoff.log; \
	  echo "status_clear checks failed: $$(wc -l < $(ECO1_REL_BUILD)/clear_errors.txt)"; } > $@
	@cat $@

# ----------------------------------------------------------------------------
# The released top
# ----------------------------------------------------------------------------

# From release 1.2 on the top is ECO 1's, and the own checks and the
# hand-off read it.
RELEASE_TOP_RESULTS := $(ECO1_RESULTS)
RELEASE_TOP_FINAL   := $(ECO1_FINAL)
