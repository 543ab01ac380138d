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
	@echo "targets: synth-slice synth-top place-slice abstract-slice place-top eqcheck-slice eqcheck-top check test"

# ----------------------------------------------------------------------------
# Tool-specific rules
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include tools/flow_tools.mk
-include flow/flow.mk
