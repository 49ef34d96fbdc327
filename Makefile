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

.PHONY: all model-vectors model-selftest bench lint clean-build

all: handoff

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------

model-vectors:
	$(PYTHON) model/tae_model.py --write tests/cases/model_vectors.hex

model-selftest:
	$(PYTHON) model/tae_model.py --selftest
