# ============================================================================
# eco2.mk
# ECO 2 in the metal layers on release 2.1's routed top
# ============================================================================

ECO2_BUILD    := build/eco2
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_STAMPS   := $(ECO2_BUILD)/stamps
ECO2_PATCHES  := $(sort $(wildcard eco/eco2/*.patch))
ECO2_NETLIST  := $(ECO2_BUILD)/synth/tae_top.v
ECO2_START    := $(ECO2_BUILD)/start
ECO2_EDITS    := eco/eco2/tae_top.eco
ECO2_RESULTS  := $(TOP_WORK)/results/asap7/tae_top/eco2
ECO2_FINAL    := $(ECO2_BUILD)/final

ECO2_SOURCES  := $(addprefix $(ECO2_SRC)/,$(TOP_SOURCES))

# Release 2.2's top is the ECO's final layout: the own checks and the
# hand-off read it, with the spares of its edit list counted as used.
RELEASE_TOP_RESULTS := $(ECO2_RESULTS)
RELEASE_TOP_FINAL   := $(ECO2_FINAL)
RELEASE_TOP_USED    := --used $(ECO2_EDITS)
ECO2_ORIGINAL := $(TOP_SOURCES) $(sort $(wildcard tb/*)) $(sort $(wildcard model/*.py)) design.json \
                 tests/cases/model_vectors.hex

.PHONY: eco2-src eco2-design eco2-synth eco2-start eco2-edits eco2-edits-check eco2-final eco2

eco2-src:    $(ECO2_SRC)/applied
eco2-design: $(ECO2_BUILD)/design.json
eco2-synth:  $(ECO2_NETLIST)
eco2-start:  $(addprefix $(ECO2_START)/tae_top.,def v gds)
eco2-final:  $(addprefix $(ECO2_FINAL)/tae_top.,def gds v spef)
eco2:        eco2-final eco2-design

# ----------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# ----------------------------------------------------------------------------

# A patch must apply exactly, without offset or fuzz.
$(ECO2_STAMPS)/src: FORCE
	$(call content_stamp,$@,$(ECO2_ORIGINAL) $(ECO2_PATCHES) eco/eco2/eco2.mk,)

$(ECO2_SRC)/applied: $(ECO2_STAMPS)/src
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests/cases
	cp -r rtl tb model design.json $(ECO2_SRC)/
	cp tests/cases/model_vectors.hex $(ECO2_SRC)/tests/cases/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO2_SRC)/patch.new 2>&1 \
	    && ! grep -q -E 'offset|fuzz' $(ECO2_SRC)/patch.new \
	    || { cat $(ECO2_SRC)/patch.new; echo "$$patch does not apply exactly"; exit 1; }; \
	  cat $(ECO2_SRC)/patch.new >> $(ECO2_SRC)/patch.log; \
	done; rm -f $(ECO2_SRC)/patch.new
	touch $@

# Sign-off reads the patched copy through a design file of its own.
$(ECO2_BUILD)/design.json: $(ECO2_SRC)/applied eco/eco2/design_file.py
	$(PYTHON) eco/eco2/design_file.py $(ECO2_SRC)/design.json $(ECO2_SRC) $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the netlist that the ECO is judged against
# ----------------------------------------------------------------------------

$(ECO2_STAMPS)/synth: $(ECO2_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO2_SOURCES) $(TOP_SDC) $(TOP_SYNTH_HEAD_VIEW) tools/synth.tcl flow/common/kit.mk,$(SYNTHESIZE) $(SS_LIBS) $(SYNTH_DONT_USE))

$(ECO2_NETLIST): $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_BUILD)/synth
	rm -rf $(ECO2_BUILD)/synth/stages
	SYNTH_TOP=tae_top \
	SYNTH_SOURCES="$(ECO2_SOURCES)" \
	SYNTH_BLACKBOXES=tae_head \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(SS_LIBS) $(TOP_SYNTH_HEAD_VIEW)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@.new \
	SYNTH_REPORTS=$(ECO2_BUILD)/synth \
	SYNTH_STAGES=$(ECO2_BUILD)/synth/stages \
	SYNTH_THREADS=$(NUM_CORES) \
	$(SYNTHESIZE) > $(ECO2_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO2_BUILD)/synth/synth.log; exit 1; }
	$(call replace_if_changed,$@.new,$@)

# ----------------------------------------------------------------------------
# Start: release 2.1's final top as make rebuilds it
# ----------------------------------------------------------------------------

$(ECO2_START)/tae_top.%: $(TOP_FINAL)/tae_top.%
	@mkdir -p $(ECO2_START)
	cp $< $@.new
	$(call replace_if_changed,$@.new,$@)

# The start must be release 2.1's final top as R119 built it: the DEF and
# netlist byte for byte, the GDS in content. The ECO's own final top must
# fail the same comparison.
.PHONY: eco2-start-check eco2-start-check-bad

# $(call eco2_digest_compare,FOLDER)
eco2_digest_compare = status=0; for kind in def v gds; do \
	  want=$$(awk -v kind=$$kind '$$1 == kind { print $$2 }' eco/eco2/start_digests.txt); \
	  if [ $$kind = gds ]; then have=$$($(PYTHON) scripts/gds_compare.py --digest $(1)/tae_top.gds); \
	  else have=$$(sha256sum $(1)/tae_top.$$kind | cut -d' ' -f1); fi; \
	  if [ -n "$$want" ] && [ "$$want" = "$$have" ]; then echo "PASS  $(1)/tae_top.$$kind is release 2.1's ($${want:0:16})"; \
	  else echo "FAIL  $(1)/tae_top.$$kind differs from release 2.1's"; status=1; fi; \
	done

eco2-start-check: $(addprefix $(ECO2_START)/tae_top.,def v gds) eco/eco2/start_digests.txt scripts/gds_compare.py
	@$(call eco2_digest_compare,$(ECO2_START)); exit $$status

eco2-start-check-bad: $(addprefix $(ECO2_FINAL)/tae_top.,def v gds) eco/eco2/start_digests.txt scripts/gds_compare.py
	@$(call eco2_digest_compare,$(ECO2_FINAL)); \
	  if [ $$status -eq 0 ]; then echo "ECO 2's final top passed as release 2.1's"; exit 1; fi; \
	  echo "ECO 2's final top differs from release 2.1's, as it must"

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

# The list is committed. This target writes it again from the patched
# netlist and the start layout, and the check fails where the committed
# list differs from the one derived now.
ECO2_DERIVE = $(PYTHON) eco/eco2/derive_edits.py --patched $(ECO2_NETLIST) \
              --start-netlist $(ECO2_START)/tae_top.v --start-def $(ECO2_START)/tae_top.def \
              --lib $(SS_LIBS) --lib-cache $(ECO2_BUILD)/cell_functions.pickle

eco2-edits: $(ECO2_NETLIST) $(ECO2_START)/tae_top.def $(ECO2_START)/tae_top.v
	$(ECO2_DERIVE) --output $(ECO2_EDITS)

eco2-edits-check: $(ECO2_NETLIST) $(ECO2_START)/tae_top.def $(ECO2_START)/tae_top.v
	@mkdir -p $(ECO2_BUILD)
	$(ECO2_DERIVE) --output $(ECO2_BUILD)/tae_top.eco
	@diff -u $(ECO2_EDITS) $(ECO2_BUILD)/tae_top.eco \
	  && echo "the committed edit list is the one derived from the patched netlist"

# The derivation's own check must fail on an edit list with an input of the
# fix left on its tie (the set term's NAND2 input from the ring data bit).
.PHONY: eco2-edits-bad

eco2-edits-bad: $(ECO2_NETLIST) $(ECO2_START)/tae_top.def $(ECO2_START)/tae_top.v
	@mkdir -p $(ECO2_BUILD)/bad
	@if $(ECO2_DERIVE) --drop-edit 15 --output $(ECO2_BUILD)/bad/tae_top.eco > $(ECO2_BUILD)/bad/derive.log 2>&1; then \
	  echo "the derivation passed an edit list with an edit left out"; exit 1; fi
	@grep -h '^bad input\|^FAIL' $(ECO2_BUILD)/bad/derive.log
	@echo "the derivation failed on the edit list with an edit left out, as it must"

# ----------------------------------------------------------------------------
# Metal-only change and final stage
# ----------------------------------------------------------------------------

$(ECO2_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(ECO2_EDITS) flow/common/eco_metal.tcl
	@mkdir -p $(ECO2_RESULTS) $(ECO2_BUILD)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(abspath flow/common/eco_metal.tcl) RUN_LOG_NAME_STEM=6_0_eco_metal \
	    ECO_START_ODB=$(TOP_RESULTS)/6_final.odb ECO_EDITS=$(abspath $(ECO2_EDITS)) ECO_RESULT_ODB=$@.new \
	    > $(ECO2_BUILD)/eco_metal.log 2>&1 || { tail -30 $(ECO2_BUILD)/eco_metal.log; exit 1; }
	@grep '^ECO metal' $(ECO2_BUILD)/eco_metal.log
	mv $@.new $@

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb $(HEAD_GDS)
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco2 do-6_report do-gds > $(ECO2_BUILD)/final.log 2>&1 \
	    || { tail -30 $(ECO2_BUILD)/final.log; exit 1; }

$(ECO2_FINAL)/tae_top.%: $(ECO2_RESULTS)/6_final.odb
	@mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.$* $@

# ----------------------------------------------------------------------------
# Patched testbench on release 2.1's RTL
# ----------------------------------------------------------------------------

# The ring run with the address error cases, on a copy that takes the bench
# patch alone and keeps the RTL of release 2.1, which has no bit 3. The
# verdict of the sign-off command is not taken, because the run must fail.
# The target passes only when the run reaches its summary with BENCH FAIL
# and every error line in it is an address error check.
ECO2_RELEASED     := $(ECO2_BUILD)/released
ECO2_RELEASED_SRC := $(ECO2_RELEASED)/src
ECO2_RELEASED_OUT := build/signoff/eco2_released
ECO2_RELEASED_LOG := $(ECO2_RELEASED_OUT)/bench/run.test=ring.log

.PHONY: eco2-bench-released

eco2-bench-released:
	rm -rf $(ECO2_RELEASED) $(ECO2_RELEASED_OUT) && mkdir -p $(ECO2_RELEASED_SRC)/tests/cases
	cp -r rtl tb model design.json $(ECO2_RELEASED_SRC)/
	cp tests/cases/model_vectors.hex $(ECO2_RELEASED_SRC)/tests/cases/
	patch -d $(ECO2_RELEASED_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < eco/eco2/bench.patch > $(ECO2_RELEASED)/patch.log 2>&1 \
	  && ! grep -q -E 'offset|fuzz' $(ECO2_RELEASED)/patch.log \
	  || { cat $(ECO2_RELEASED)/patch.log; echo "eco/eco2/bench.patch does not apply exactly"; exit 1; }
	diff -r -q rtl $(ECO2_RELEASED_SRC)/rtl
	$(PYTHON) eco/eco2/design_file.py $(ECO2_RELEASED_SRC)/design.json $(ECO2_RELEASED_SRC) $(ECO2_RELEASED)/design.json
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if run == "+test=ring"]; \
	  assert design["bench"]["plusargs"], "no ring run"; json.dump(design, open(sys.argv[1], "w"), indent=2)' \
	  $(ECO2_RELEASED)/design.json
	sed -e 's|^design *=.*|design   = "$(ECO2_RELEASED)/design.json"|' \
	    -e 's|^name *= "tae_top_eco2"$$|name     = "tae_top_eco2_released"|' signoff/tae_top_eco2.toml > $(ECO2_RELEASED)/bench.toml
	grep -q '^design *= "$(ECO2_RELEASED)/design.json"' $(ECO2_RELEASED)/bench.toml
	grep -q '^name *= "tae_top_eco2_released"' $(ECO2_RELEASED)/bench.toml
	signoff run $(ECO2_RELEASED)/bench.toml --only bench -j $(SIGNOFF_JOBS) --out $(ECO2_RELEASED_OUT) \
	  > $(ECO2_RELEASED)/signoff.log 2>&1 || true
	@test -f $(ECO2_RELEASED_LOG) || { tail -20 $(ECO2_RELEASED)/signoff.log; echo "the ring run left no log"; exit 1; }
	@grep -q '^SUMMARY test=ring' $(ECO2_RELEASED_LOG) || { echo "the ring run stopped before its summary"; exit 1; }
	@grep -q '^BENCH FAIL' $(ECO2_RELEASED_LOG) || { echo "the ring run passes on release 2.1's RTL"; exit 1; }
	@lines=$$(grep -c '^ERROR: .* address_error: ' $(ECO2_RELEASED_LOG)); \
	others=$$(grep '^ERROR: ' $(ECO2_RELEASED_LOG) | grep -c -v ' address_error: '); \
	failed=$$(sed -n 's/^address_error: [0-9]* checks, \([0-9]*\) failed$$/\1/p' $(ECO2_RELEASED_LOG)); \
	grep '^address_error: [0-9]* checks' $(ECO2_RELEASED_LOG); \
	echo "release 2.1's RTL: $$lines address error check lines fail, $$others other error lines"; \
	test "$$lines" -gt 0 && test "$$others" -eq 0 && test "$$failed" = "$$lines"

# ----------------------------------------------------------------------------
# Slack of the new and changed endpoints, a session a mode and corner
# ----------------------------------------------------------------------------

ECO2_PATH_RUNS := func_slow func_fast shift_slow shift_fast
ECO2_LIBS_slow := $(SS_LIBS) $(HEAD_LIB_SLOW)
ECO2_LIBS_fast := $(subst _SS_,_FF_,$(SS_LIBS)) $(HEAD_LIB_FAST)
ECO2_SDC_func  := $(TOP_SDC)
ECO2_SDC_shift := $(TOP_SHIFT_SDC)

.PHONY: eco2-paths

eco2-paths: $(ECO2_BUILD)/paths.txt

$(ECO2_BUILD)/paths.txt: $(addprefix $(ECO2_BUILD)/paths/,$(addsuffix .txt,$(ECO2_PATH_RUNS)))
	cat $^ > $@
	@cat $@

$(ECO2_BUILD)/paths/%.txt: $(ECO2_RESULTS)/6_final.odb $(ECO2_EDITS) eco/eco2/eco2_paths.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	@mkdir -p $(dir $@)
	LEVEL_LIBS="$(ECO2_LIBS_$(lastword $(subst _, ,$*)))" LEVEL_DB=$(ECO2_RESULTS)/6_final.odb \
	  LEVEL_SPEF=$(ECO2_RESULTS)/6_final.spef LEVEL_SDC=$(ECO2_SDC_$(firstword $(subst _, ,$*))) \
	  LEVEL_MODE=$(firstword $(subst _, ,$*)) LEVEL_CORNER=$(lastword $(subst _, ,$*)) \
	  ECO_EDITS=$(ECO2_EDITS) ECO_REPORT=$@.new FLAT_TIMER_TCL="$(FLAT_TIMER_TCL)" \
	  $(FLAT_TIMER) eco/eco2/eco2_paths.tcl > $(@:.txt=.log) 2>&1 || { grep -h 'FAIL\|ERROR' $(@:.txt=.log) | head; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Gate-level bench run on the final netlists
# ----------------------------------------------------------------------------

# The patched bench's ring run, which holds ECO 2's cases, on the ECO's
# final top with the partitions' final netlist and the kit's cell models.
# It passes only with a zero exit and the bench's PASS line.
ECO2_GATE_BENCH := $(ECO2_BUILD)/gate_bench
ECO2_BENCH_TESTS ?= ring
ECO2_BENCH_PERIOD := 0.9375

.PHONY: eco2-gate-bench

# The cell models' rule stands in the scan checks, read after this file.
eco2-gate-bench: build/gate_cells/asap7_cells.v $(ECO2_FINAL)/tae_top.v $(ECO2_SRC)/applied
	@rm -rf $(ECO2_GATE_BENCH) && mkdir -p $(ECO2_GATE_BENCH)
	@status=0; for test in $(ECO2_BENCH_TESTS); do \
	  folder=$(ECO2_GATE_BENCH)/$$test; mkdir -p $$folder; \
	  { realpath $(GATE_CELLS) $(SRAM_MODEL) $(HEAD_FINAL_V) $(ECO2_FINAL)/tae_top.v; \
	    echo "+incdir+$$(realpath $(ECO2_SRC)/tb)"; \
	    for file in tae_tb_pkg.sv tae_ring_master.sv tae_scoreboard.sv tae_tb.sv; do realpath $(ECO2_SRC)/tb/$$file; done; \
	    echo "+test=$$test"; echo "+period_ns=$(ECO2_BENCH_PERIOD)"; } > $$folder/files.f; \
	  ( cd $(ECO2_SRC) && $(call simulate_gates,$(abspath $(ECO2_GATE_BENCH))/$$test/files.f,tae_tb,$(abspath $(ECO2_GATE_BENCH))/$$test/sim.log) ); \
	  result=$$?; grep -E 'BENCH (PASS|FAIL)|^test=' $$folder/sim.log; \
	  grep -c 'address error\|address_error' $$folder/sim.log | sed "s/^/$$test: lines on the address error: /"; \
	  if [ $$result -ne 0 ] || ! grep -q 'BENCH PASS' $$folder/sim.log; then \
	    echo "FAIL  gate-level $$test run"; tail -5 $$folder/sim.log; status=1; fi; \
	done; exit $$status
