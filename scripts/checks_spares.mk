# ============================================================================
# checks_spares.mk
# Spare-cell clusters of both levels and their lists
# ============================================================================

.PHONY: spare-check spare-check-bad spare-list

SPARE_BUILD   := build/spare_check
SPARE_LISTS   := build/handoff
SPARE_CONTENT := flow/common/spare_cluster.txt
SPARE_LEFS    := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(ASAP7_DIR)/lef/fakeram_256x128.lef $(HEAD_LEF)

# Clusters of each level (specification, spare-cell section)
SPARE_CLUSTERS_tae_head := 20
SPARE_CLUSTERS_tae_top  := 23

SPARE_DEF_tae_head     := $(HEAD_FINAL)/tae_head.def
SPARE_NETLIST_tae_head := $(HEAD_FINAL)/tae_head.v
SPARE_DEF_tae_top      := $(RELEASE_TOP_FINAL)/tae_top.def
SPARE_NETLIST_tae_top  := $(RELEASE_TOP_FINAL)/tae_top.v

# $(call spare_run,LEVEL,DEF,REPORT,OPTIONS[,NETLIST])
spare_run = $(PYTHON) scripts/check_spares.py --level $(1) --def $(2) --netlist $(or $(5),$(SPARE_NETLIST_$(1))) \
            --content $(SPARE_CONTENT) --clusters $(SPARE_CLUSTERS_$(1)) --lef $(SPARE_LEFS) $(4) > $(3)

# ----------------------------------------------------------------------------
# Final layouts
# ----------------------------------------------------------------------------

# The final DEFs and netlists are read as they stand and never rebuilt
# from here, since a layout run may be writing them. A missing file fails
# the check.
spare-check: scripts/check_spares.py $(SPARE_CONTENT)
	@mkdir -p $(SPARE_BUILD)
	@status=0; \
	  $(call spare_run,tae_head,$(SPARE_DEF_tae_head),$(SPARE_BUILD)/tae_head.txt) || status=1; \
	  cat $(SPARE_BUILD)/tae_head.txt; \
	  $(call spare_run,tae_top,$(SPARE_DEF_tae_top),$(SPARE_BUILD)/tae_top.txt,$(RELEASE_TOP_USED)) || status=1; \
	  cat $(SPARE_BUILD)/tae_top.txt; \
	  exit $$status

# Each list is kept only when its level passes the check.
# $(call spare_list,LEVEL[,DEF,NETLIST,OPTIONS])
spare_list = $(call spare_run,$(1),$(or $(2),$(SPARE_DEF_$(1))),$(SPARE_BUILD)/$(1)_list.txt,--list $(SPARE_LISTS)/$(1)_spares.csv.new $(4),$(3)) \
             && mv $(SPARE_LISTS)/$(1)_spares.csv.new $(SPARE_LISTS)/$(1)_spares.csv \
             && echo "$(SPARE_LISTS)/$(1)_spares.csv: $$(grep -c '^spare_c' $(SPARE_LISTS)/$(1)_spares.csv) spare cells" \
             || { cat $(SPARE_BUILD)/$(1)_list.txt; rm -f $(SPARE_LISTS)/$(1)_spares.csv.new; status=1; }

spare-list: scripts/check_spares.py $(SPARE_CONTENT)
	@mkdir -p $(SPARE_BUILD) $(SPARE_LISTS)
	@status=0; $(call spare_list,tae_head); $(call spare_list,tae_top); exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Two copies of the partition's final DEF, one without a cluster and one
# with a spare input left open. The check must fail on both.
SPARE_BAD       := $(SPARE_BUILD)/bad
SPARE_BAD_KINDS := removed-cluster open-input

spare-check-bad: scripts/check_spares.py $(SPARE_CONTENT)
	@mkdir -p $(SPARE_BAD)
	@for kind in $(SPARE_BAD_KINDS); do \
	  $(PYTHON) scripts/check_spares.py --def $(SPARE_DEF_tae_head) --make-bad $$kind $(SPARE_BAD)/$$kind.def || exit 1; \
	done
	@status=0; for kind in $(SPARE_BAD_KINDS); do \
	  $(call spare_run,tae_head,$(SPARE_BAD)/$$kind.def,$(SPARE_BAD)/$$kind.txt); result=$$?; \
	  echo "$$kind: $$(grep -m1 '^FAIL' $(SPARE_BAD)/$$kind.txt)"; \
	  if [ $$result -ne 1 ]; then echo "spare check did not fail on $$kind (exit $$result)"; status=1; fi; \
	done; \
	  if [ $$status -eq 0 ]; then echo "spare check failed on both bad inputs, as it must"; fi; exit $$status
