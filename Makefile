# ============================================================================
# Makefile : build, check and hand-off targets of Riseland-ARS
# ============================================================================

SHELL      := /bin/bash
ROOT       := $(abspath .)
BUILD      := $(ROOT)/build
THREADS    ?= 4

.PHONY: all help
all: place

help:
	@echo "targets: synth-slice synth-top place-slice abstract-slice place-top equiv-slice equiv-top check test"

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

SIGNOFF               ?= signoff
FUNCTION_TOP_CHECKS   ?= lock,design,bench,mutants,coverage
FUNCTION_SLICE_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test model-test function-slice function-top early-slice early-top flow-test

# The three groups run side by side; the flow keeps its own order.
test: model-test
	$(MAKE) -j3 --output-sync=target function-top function-slice flow-test

model-test:
	python3 -m pytest -q tests/test_model.py
	python3 scripts/gen_vectors.py --check

function-top:
	$(SIGNOFF) run signoff/ars_top.toml --only $(FUNCTION_TOP_CHECKS)

function-slice:
	$(SIGNOFF) run signoff/ars_slice.toml --only $(FUNCTION_SLICE_CHECKS)

early-slice: place-slice
	$(SIGNOFF) run signoff/ars_slice.toml --early $(BUILD)/slice/placed.def

early-top: place-top
	$(SIGNOFF) run signoff/ars_top.toml --early $(BUILD)/top/placed.def

FLOW_STEPS := synth-slice equiv-slice place-slice early-slice abstract-slice \
              synth-top equiv-top place-top early-top check-floorplan

flow-test:
	$(MAKE) -j1 $(FLOW_STEPS)

# ----------------------------------------------------------------------------
# Tool-specific rules
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include tools/flow_tools.mk
-include flow/flow.mk
-include scripts/checks.mk
