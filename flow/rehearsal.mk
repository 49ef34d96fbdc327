# ============================================================================
# rehearsal.mk
# Metal-only ECO rehearsal on both levels' final layouts
# ============================================================================

# Each level's final database gets the edits of its list in
# tests/cases/ through the metal-only ECO step, as the layout variant
# "rehearsal", and the final stage writes its DEF, netlist and GDS. The
# release's layout is not touched. Sign-off then compares the result with
# the release's final DEF under [frozen] and runs its layout, decks and
# timing groups.

.PHONY: rehearsal rehearsal-head rehearsal-top rehearsal-edits rehearsal-spares

REHEARSAL_CHECKS := frozen,layout,decks,timing

# ----------------------------------------------------------------------------
# Edit lists
# ----------------------------------------------------------------------------

REHEARSAL_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(HEAD_LEF)

# The lists are committed. This target writes them again from the final
# DEFs, which changes them only where the layout changed.
rehearsal-edits:
	$(PYTHON) scripts/rehearsal_edits.py --def $(HEAD_FINAL)/tae_head.def --lef $(REHEARSAL_LEFS) \
	    --cluster 16 --data 'u_ctrl.*' --reset rst_n \
	    --title "Partition: a register of the head controller with synchronous reset" \
	    --output tests/cases/rehearsal_tae_head.eco
	$(PYTHON) scripts/rehearsal_edits.py --def $(TOP_FINAL)/tae_top.def --lef $(REHEARSAL_LEFS) \
	    --cluster 22 --data 'u_reg_node.*' --reset 'u_clock_reset.u_ring_reset_sync.stage2$$_DFF_PN0_/QN' \
	    --reset-active-high \
	    --title "Top: a ring-clock register of the register node with synchronous reset" \
	    --output tests/cases/rehearsal_tae_top.eco

# ----------------------------------------------------------------------------
# Metal-only change and final stage
# ----------------------------------------------------------------------------

# $(call rehearsal_rules,LEVEL,RESULTS,FLOW_MAKE,BUILD)
define rehearsal_rules
$(2)/../rehearsal/6_1_fill.odb: $(2)/6_final.odb tests/cases/rehearsal_$(1).eco flow/common/eco_metal.tcl
	@mkdir -p $(2)/../rehearsal $(4)/rehearsal
	cp $(2)/6_1_fill.sdc $(2)/../rehearsal/6_1_fill.sdc
	cp $(2)/6_final.sdc $(2)/../rehearsal/6_final.sdc
	$(3) FLOW_VARIANT=rehearsal run RUN_SCRIPT=$(abspath flow/common/eco_metal.tcl) RUN_LOG_NAME_STEM=6_0_eco_metal \
	    ECO_START_ODB=$(2)/6_final.odb ECO_EDITS=$(abspath tests/cases/rehearsal_$(1).eco) ECO_RESULT_ODB=$$@.new \
	    > $(4)/rehearsal/eco_metal.log 2>&1 || { tail -30 $(4)/rehearsal/eco_metal.log; exit 1; }
	@grep '^ECO metal' $(4)/rehearsal/eco_metal.log
	mv $$@.new $$@

$(4)/rehearsal/$(1).def: $(2)/../rehearsal/6_1_fill.odb
	$(3) FLOW_VARIANT=rehearsal do-6_report do-gds > $(4)/rehearsal/final.log 2>&1 \
	    || { tail -30 $(4)/rehearsal/final.log; exit 1; }
	for kind in def gds v spef; do cp $(2)/../rehearsal/6_final.$$$$kind $(4)/rehearsal/$(1).$$$$kind; done
endef

$(eval $(call rehearsal_rules,tae_head,$(HEAD_RESULTS),$(HEAD_FLOW_MAKE),$(HEAD_BUILD)))
$(eval $(call rehearsal_rules,tae_top,$(TOP_RESULTS),$(TOP_FLOW_MAKE),$(TOP_BUILD)))

# ----------------------------------------------------------------------------
# Sign-off of the rehearsals
# ----------------------------------------------------------------------------

rehearsal-head: $(HEAD_BUILD)/rehearsal/tae_head.def
	signoff run signoff/tae_head_rehearsal.toml -D layout=rehearsal --only $(REHEARSAL_CHECKS) \
	    -j $(SIGNOFF_JOBS) --out build/signoff/tae_head_rehearsal

rehearsal-top: $(TOP_BUILD)/rehearsal/tae_top.def
	signoff run signoff/tae_top_rehearsal.toml -D layout=rehearsal --only $(REHEARSAL_CHECKS) \
	    -j $(SIGNOFF_JOBS) --out build/signoff/tae_top_rehearsal

# The spares that the edits used are left out of the tie and open-output
# items; every other spare must still pass.
rehearsal-spares: $(HEAD_BUILD)/rehearsal/tae_head.def $(TOP_BUILD)/rehearsal/tae_top.def
	@mkdir -p $(SPARE_BUILD)
	@status=0; for level in tae_head tae_top; do \
	  build=build/$$level; \
	  $(PYTHON) scripts/check_spares.py --level $$level --def $$build/rehearsal/$$level.def \
	    --netlist $$build/rehearsal/$$level.v --content $(SPARE_CONTENT) --lef $(SPARE_LEFS) \
	    --clusters $$(if [ $$level = tae_head ]; then echo $(SPARE_CLUSTERS_tae_head); else echo $(SPARE_CLUSTERS_tae_top); fi) \
	    --used tests/cases/rehearsal_$$level.eco > $(SPARE_BUILD)/$${level}_rehearsal.txt || status=1; \
	  cat $(SPARE_BUILD)/$${level}_rehearsal.txt; \
	done; exit $$status

rehearsal: rehearsal-head rehearsal-top rehearsal-spares
