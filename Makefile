# ============================================================================
# Makefile
# Build, test and sign-off targets of Ionian-TAE
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   := build

# ----------------------------------------------------------------------------
# Tool commands and flow stages
# ----------------------------------------------------------------------------

include tools/flow.mk
-include flow/head.mk
-include flow/top.mk
-include flow/rehearsal.mk
-include tools/top_equiv.mk

# The top's final layout, which the own checks, the picture and the
# hand-off read. Release 2.3 lays the top out anew from the RTL, so no
# spare cell of it is in use.
RELEASE_TOP_RESULTS := $(TOP_RESULTS)
RELEASE_TOP_FINAL   := $(TOP_FINAL)
RELEASE_TOP_USED    :=

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------

-include $(wildcard scripts/checks_*.mk)

.PHONY: all model-vectors model-selftest bench lint clean-build

all: handoff

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------

model-vectors:
	$(PYTHON) model/tae_model.py --write tests/cases/model_vectors.hex

model-selftest:
	$(PYTHON) model/tae_model.py --selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_JOBS ?= 8

.PHONY: ci top-early

top-early: $(TOP_RESULTS)/3_place.def head-views
	signoff run signoff/tae_top.toml --early $(TOP_RESULTS)/3_place.def

ci:
	scripts/ci_steps.sh \
	  "model|$(MAKE) model-selftest" \
	  "function|signoff run signoff/tae_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_function" \
	  "rows-crossing|$(MAKE) rows-crossing rows-crossing-bad" \
	  "head-design|signoff run signoff/tae_head.toml --only lock,design --out build/signoff/ci_head_design" \
	  "head-place|$(MAKE) head-check" \
	  "head-equivalence|$(MAKE) head-equiv-placed" \
	  "head-early|$(MAKE) head-early" \
	  "top-place|$(MAKE) top-check" \
	  "top-place-bad-input|$(MAKE) top-check-bad" \
	  "top-early|$(MAKE) top-early" \
	  "floorplan|$(MAKE) top-floorplan-check floorplan-check" \
	  "floorplan-bad-input|$(MAKE) floorplan-check-bad"

# ----------------------------------------------------------------------------
# Sign-off of both levels, from a clean checkout to GDS
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 4

# Extra options of the sign-off runs, such as --release or --record
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-head signoff-top own-checks

# Both levels of the 1,066.6 MHz speed grade, one whole run at a time
signoff: signoff-head signoff-top own-checks

signoff-head: head-final head-views
	signoff run signoff/tae_head.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-head top-final
	signoff run signoff/tae_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The project's own checks; every one runs even when one before it fails.
# The peak and idle simulations of the power check run side by side.
own-checks: head-final top-final
	scripts/ci_steps.sh \
	  "scan-shift|$(MAKE) scan-shift" \
	  "reset-xcheck|$(MAKE) reset-xcheck reset-xcheck-top" \
	  "flat-timing|$(MAKE) flat-timing" \
	  "clock-levels|$(MAKE) clock-levels" \
	  "vt-share|$(MAKE) vt-share" \
	  "hold-classes|$(MAKE) hold-classes" \
	  "idle-power|$(MAKE) -j3 idle-power" \
	  "ir-drop|$(MAKE) ir-drop" \
	  "drop-maps|$(MAKE) drop-maps" \
	  "floorplan|$(MAKE) top-floorplan-check floorplan-check" \
	  "spares|$(MAKE) spare-check" \
	  "spares-bad-input|$(MAKE) spare-check-bad" \
	  "synchronizers|$(MAKE) synchronizers synchronizers-bad" \
	  "rows-crossing|$(MAKE) rows-crossing rows-crossing-bad" \
	  "top-equivalence|$(MAKE) top-equiv top-equiv-bad" \
	  "gate-bench|$(MAKE) gate-bench"

# ----------------------------------------------------------------------------
# Floorplan pictures, drawn from the final DEFs of both levels
# ----------------------------------------------------------------------------

.PHONY: picture

PICTURE_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(ASAP7_DIR)/lef/fakeram_256x128.lef $(HEAD_LEF)

# The pictures take the layout as it stands and never start a layout run.
picture:
	PICTURE_TOP_DEF=$(abspath $(RELEASE_TOP_FINAL)/tae_top.def) \
	PICTURE_HEAD_DEF=$(abspath $(HEAD_FINAL)/tae_head.def) \
	PICTURE_LEFS="$(abspath $(PICTURE_LEFS))" \
	PICTURE_TOP_PNG=$(abspath doc/layout.png) \
	PICTURE_HEAD_PNG=$(abspath runs/partition.png) \
	    klayout -zz -r scripts/layout_picture.py

# ----------------------------------------------------------------------------
# Hand-off views for chip integration
# ----------------------------------------------------------------------------

include scripts/handoff.mk
