# ============================================================================
# flow.mk
# Synthesis, layout and equivalence tool commands
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTHESIZE   := gatesyn tools/synth.tcl
REFERENCE    := gatesyn ref
EQUIVALENCE  := eqcheck

# The layout flow is OpenROAD-flow-scripts, run on this binary.
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD_EXE := /usr/local/bin/laypnr

# Four threads for every tool run, so that other jobs can share the machine
NUM_CORES    ?= 4

# Versions, which the stage stamps hold so that a new tool redoes its stages
SYNTH_VERSION  = $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION = $(shell $(OPENROAD_EXE) -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Equivalence of a netlist with its RTL
# ----------------------------------------------------------------------------

# $(call equivalence_rules,TARGET,TOP,SOURCES,NETLIST,STAGES,FOLDER,LIBS,CLOCKS[,SCAN_OUTPUTS,RESET])
# With scan outputs named, the check holds scan_en at 0 and starts from
# RESET held low for three cycles, and the scan outputs leave both sides.
# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs in in/.
define equivalence_rules
.PHONY: $(1)
$(1): $(6)/pass

$(6).inputs: FORCE
	$$(call content_stamp,$$@,$(3) tools/drop_outputs.tcl,$$(SYNTH_VERSION) $$(shell $(EQUIVALENCE) --version))

$(6)/pass: $(4) $(6).inputs
	@rm -rf $(6) && mkdir -p $(6)/in
	$(if $(9),tclsh tools/drop_outputs.tcl $(4) $(6)/in/net.v $(9),cp $(4) $(6)/in/net.v)
	cp -r $(5) $(6)/in/stages
	cd $(6) && $(REFERENCE) --top $(2) --lib "$(7)" $(foreach port,$(9),--remove-port $(port)) \
	    -o in/ref.v --findings in/ref.found $(abspath $(3)) > ref.log 2>&1
	@touch $(6)/in/ref.v.boxes
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: [$(call quoted_list,$(7))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call quoted_list,$(8))]"; \
	   $(if $(9),echo "constants: {scan_en: 0}"; echo "reset: {$(10): 0}"; echo "reset_cycles: 3";) \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(NUM_CORES)"; \
	   echo "budget_wall_s: 3600"; } > $(6)/job.yaml
	cd $$$$(realpath $(6)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; grep -v 'search is at work' eqcheck.log | tail -2 | cut -c1-400; exit $$$$status
	@touch $$@
endef

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold repair pads only endpoints that miss. Without it the top's repair
# padded ends that already met: about 14,200 hold buffers against 3,850.
export HOLD_REPAIR_ARGS := -hold_missed_only
