# ============================================================================
# Makefile : build, check and hand-off targets of Riseland-ARS
# ============================================================================

SHELL      := /bin/bash
ROOT       := $(abspath .)
BUILD      := $(ROOT)/build

# Layout runs repeat exactly only at a fixed thread count, and the run
# records' figures are at eight.
THREADS    ?= 8

.PHONY: all help
all: place

help:
	@echo "targets: synth-slice place-slice route-slice gds-slice eco-slice views-slice synth-top place-top route-top gds-top eco-top layout equiv-slice equiv-top equiv-slice-final equiv-top-final picture-routed views signoff signoff-slice signoff-top slice-bench bench-monitor test"

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

SIGNOFF               ?= signoff
FUNCTION_TOP_CHECKS   ?= lock,design,bench,mutants,coverage
FUNCTION_SLICE_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test model-test function-slice function-top early-slice early-top flow-test

# The three groups run side by side; the flow keeps its own order.
test: model-test slice-bench bench-monitor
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

# The slice is routed first, since the top reads its routed views and its
# clock insertion delay. Each level's routed result is held to the open
# items, and its last netlist is proved equal to the RTL.
FLOW_STEPS := synth-slice equiv-slice place-slice early-slice abstract-slice \
              route-slice gds-slice eco-slice views-slice check-routed-slice equiv-slice-final \
              synth-top equiv-top place-top early-top check-floorplan \
              route-top gds-top eco-top check-routed-top equiv-top-final

flow-test:
	$(MAKE) -j1 $(FLOW_STEPS)

# Both levels to their final files: the slice through its routed views, then
# the top through its ECO stage. The top's synthesis needs nothing of the
# slice, so only -j1 keeps it behind the slice.
.PHONY: layout
layout: views-slice eco-top

# ----------------------------------------------------------------------------
# Routed results against the open items
# ----------------------------------------------------------------------------

ROUTED_SUMMARY_SLICE ?= $(BUILD)/slice/reports/asap7/ars_slice/eco/routed.txt
ROUTED_SUMMARY_TOP   ?= $(BUILD)/top/reports/asap7/ars_top/eco/routed.txt

.PHONY: check-routed-slice check-routed-top

check-routed-slice:
	python3 scripts/check_routed.py --level slice --summary $(ROUTED_SUMMARY_SLICE) --pending signoff/pending

check-routed-top:
	python3 scripts/check_routed.py --level top --summary $(ROUTED_SUMMARY_TOP) --pending signoff/pending

# ----------------------------------------------------------------------------
# RTL benches
# ----------------------------------------------------------------------------

BENCH_WORK        ?= $(BUILD)/bench
BENCH_RTL         := $(sort $(wildcard rtl/*.sv))
BENCH_MODELS      := tb/cells/icg_model.sv models/fakeregfile_128x64.sv
SLICE_BENCH_FILES := $(BENCH_MODELS) $(BENCH_RTL) tb/ars_slice_tb.sv
TOP_BENCH_FILES   := $(BENCH_MODELS) $(BENCH_RTL) tb/ars_tb_pkg.sv tb/ars_tb.sv

# A run passes when the simulator exits cleanly and the bench prints BENCH
# PASS. The top bench reports its own failures and still exits cleanly.
#   $(1) log  $(2) simulator command
bench_run = if $(2) < /dev/null > $(1) 2>&1 && grep -q '^BENCH PASS' $(1); then \
              echo "pass  $(1)"; else echo "FAIL  $(1)"; tail -n 5 $(1); failed=1; fi

.PHONY: slice-bench bench-monitor

# the slice bench once for each row tie
slice-bench:
	@mkdir -p $(BENCH_WORK)/slice
	@printf '%s\n' $(SLICE_BENCH_FILES) > $(BENCH_WORK)/slice/files.f
	@failed=0; \
	for row in 0 1; do \
	  $(call bench_run,$(BENCH_WORK)/slice/north_row$$row.log,$(call rtl_sim,$(BENCH_WORK)/slice/files.f,ars_slice_tb,,+north_row=$$row)); \
	done; \
	exit $$failed

# the top bench's runs with the monitor of the slice pins
bench-monitor:
	@mkdir -p $(BENCH_WORK)/monitor
	@printf '%s\n' $(TOP_BENCH_FILES) > $(BENCH_WORK)/monitor/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_WORK)/monitor/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$${args%% *}; name=$${name#+test=}; \
	  $(call bench_run,$(BENCH_WORK)/monitor/$$name.log,$(call rtl_sim,$(BENCH_WORK)/monitor/files.f,ars_tb,ARS_TB_SLICE_MONITOR,$$args)); \
	done < $(BENCH_WORK)/monitor/runs.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Tool-specific rules
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include tools/flow_tools.mk
-include flow/flow.mk
-include flow/views.mk
-include scripts/checks.mk

# The hand-off views are part of the project's own checks.
SIGNOFF_CHECKS += views
