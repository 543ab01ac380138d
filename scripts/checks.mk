# ============================================================================
# checks.mk : project sign-off checks at both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

CHECK_PYTHON        ?= python3
CHECK_WORK          ?= $(BUILD)/checks
CHECK_PLATFORM      ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

CHECK_SLICE_NETLIST ?= $(BUILD)/slice/final/ars_slice.v
CHECK_SLICE_DEF     ?= $(BUILD)/slice/final/ars_slice.def
CHECK_SLICE_SPEF    ?= $(BUILD)/slice/final/ars_slice.spef
CHECK_SLICE_CHAINS  ?= doc/scan/ars_slice_chains.json
CHECK_SLICE_LEF     ?= $(BUILD)/slice/views/ars_slice.lef
CHECK_SLICE_CELLS   ?= $(CHECK_SLICE_NETLIST)
CHECK_SLICE_LOGS    ?= $(wildcard $(BUILD)/slice/logs/asap7/ars_slice/base/*.log)

CHECK_TOP_NETLIST   ?= $(BUILD)/top/final/ars_top.v
CHECK_TOP_DEF       ?= $(BUILD)/top/final/ars_top.def
CHECK_TOP_SPEF      ?= $(BUILD)/top/final/ars_top.spef
CHECK_TOP_CHAINS    ?= doc/scan/ars_top_chains.json
CHECK_TOP_CELLS     ?= $(CHECK_TOP_NETLIST)
CHECK_TOP_LOGS      ?= $(wildcard $(BUILD)/top/logs/asap7/ars_top/base/*.log)

# The reset check also runs on the synthesized netlists, which take seconds.
CHECK_SYNTH_SLICE   ?= $(BUILD)/slice/synth/ars_slice.v
CHECK_SYNTH_TOP     ?= $(BUILD)/top/synth/ars_top.v

CHECK_SOURCES       ?= signoff/ars_top.sources.toml

# Final netlists hold clock trees. Leave this empty for netlists without.
CHECK_PROPAGATED    ?= --propagated

CHECK_MODES         := func shift capture bist
CHECK_MACRO_MODEL   := models/fakeregfile_128x64.sv
CHECK_CELL_MODELS   := $(CHECK_PLATFORM)/verilog/stdcell
CHECK_LEFS          := $(CHECK_PLATFORM)/lef/asap7sc7p5t_*.lef

# Planted BIST fault: bit 7 of word 5 of macro 2 in slice 4 stuck at 1
CHECK_FAULT         := sram_fault_inst=u_slice4.u_accum.u_sram2.u_macro \
                       sram_fault_addr=5 sram_fault_bit=7 sram_fault_value=1

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

CHECK_LIB_DIR := $(CHECK_PLATFORM)/lib/NLDM
check_libs     = $(foreach vt,LVT RVT SLVT, \
                   $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                   $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                 $(CHECK_LIB_DIR)/fakeregfile_128x64.lib

# The macro has a typical view only, which serves both corners.
CHECK_TIMING_LIBS := $(addprefix --lib slow:,$(call check_libs,SS)) \
                     $(addprefix --lib fast:,$(call check_libs,FF))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

SIGNOFF_CHECKS := check-slvt-slice check-slvt-top check-hold-slice check-hold-top \
                  check-floorplan-final check-chains-slice check-chains-top \
                  check-scan-slice check-scan-top \
                  check-reset-rtl check-reset-netlist check-bist check-bist-fault \
                  check-timing check-clock-slew power-sources

SIGNOFF_OUT ?= $(BUILD)/signoff

.PHONY: signoff signoff-slice signoff-top $(SIGNOFF_CHECKS)

# Both levels are built in flow order and the chain definitions traced from
# the final netlists before anything is judged. Each step is a make of its
# own, since the chain tracer's netlist, the views' top database and the
# hold checks' logs are looked up as the makefiles are read. Both sign-off
# runs and every check run, and the target fails if any of them did.
signoff:
	$(MAKE) --no-print-directory -j1 layout
	$(MAKE) --no-print-directory -j1 chains-top
	$(MAKE) --no-print-directory -j1 -k signoff-slice signoff-top $(SIGNOFF_CHECKS)

# Whole sign-off runs. SIGNOFF_RUN_ARGS passes options to both, such as
# --record for a run that writes its figures to runs/signoff.csv, or
# --release for the release bars (a run of its own: the command takes only
# one of the two).
SIGNOFF_RUN_ARGS ?=

signoff-slice:
	$(SIGNOFF) run signoff/ars_slice.toml --out $(SIGNOFF_OUT)/ars_slice $(SIGNOFF_RUN_ARGS)

# The top's IR check reads the feed points that power-sources writes from
# the final DEF.
signoff-top: power-sources
	$(SIGNOFF) run signoff/ars_top.toml --out $(SIGNOFF_OUT)/ars_top $(SIGNOFF_RUN_ARGS)

# SLVT share
check-slvt-slice:
	$(CHECK_PYTHON) scripts/check_cells.py slvt --name slvt-slice --netlist $(CHECK_SLICE_CELLS) \
	  --top ars_slice --block fakeregfile_128x64 --limit 0.32

check-slvt-top:
	$(CHECK_PYTHON) scripts/check_cells.py slvt --name slvt-top --netlist $(CHECK_TOP_CELLS) \
	  --top ars_top --block ars_slice --block fakeregfile_128x64 --limit 0.32

# Hold-buffer area
check-hold-slice:
	$(CHECK_PYTHON) scripts/check_cells.py hold --name hold-slice --netlist $(CHECK_SLICE_CELLS) \
	  --top ars_slice --block fakeregfile_128x64 --limit 0.07 --lef "$(CHECK_LEFS)" \
	  $(addprefix --log ,$(CHECK_SLICE_LOGS))

check-hold-top:
	$(CHECK_PYTHON) scripts/check_cells.py hold --name hold-top --netlist $(CHECK_TOP_CELLS) \
	  --top ars_top --block ars_slice --block fakeregfile_128x64 --limit 0.07 --lef "$(CHECK_LEFS)" \
	  $(addprefix --log ,$(CHECK_TOP_LOGS))

# Slice utilization and top channels
check-floorplan-final:
	$(CHECK_PYTHON) scripts/check_floorplan.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) \
	  --slice-config flow/slice/config.mk --top-config flow/top/config.mk \
	  --lef "$(CHECK_PLATFORM)/lef/*.lef" --lef $(CHECK_SLICE_LEF) \
	  --only slice.utilization --only top.channels

# Scan-chain lengths
check-chains-slice:
	$(CHECK_PYTHON) scripts/check_chains.py --name chains-slice --chains $(CHECK_SLICE_CHAINS)

check-chains-top:
	$(CHECK_PYTHON) scripts/check_chains.py --name chains-top --chains $(CHECK_TOP_CHAINS)

# Routed scan shift through every chain, on the committed chain definitions
check-scan-slice:
	$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(CHECK_SLICE_NETLIST) --top ars_slice \
	  --chains $(CHECK_SLICE_CHAINS) $(addprefix --liberty ,$(SCAN_LIBS)) \
	  --model $(CHECK_MACRO_MODEL) --work $(CHECK_WORK)/scan_slice \
	  --simulator "$(SCAN_SIMULATOR)" $(SCAN_ARGS)

check-scan-top:
	$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(CHECK_TOP_NETLIST) --top ars_top \
	  --chains $(CHECK_TOP_CHAINS) $(addprefix --liberty ,$(SCAN_LIBS)) \
	  --model $(CHECK_MACRO_MODEL) --model $(CHECK_SLICE_NETLIST) --work $(CHECK_WORK)/scan_top \
	  --simulator "$(SCAN_SIMULATOR)" $(SCAN_ARGS)

# Four-state reset
check-reset-rtl:
	$(CHECK_PYTHON) scripts/gate_sim.py --name reset-rtl --test reset --rtl "rtl/*.sv" \
	  --model $(CHECK_MACRO_MODEL) --cell-models $(CHECK_CELL_MODELS) \
	  --work $(CHECK_WORK)/reset_rtl --simulator "$(CHECK_SIMULATOR)"

check-reset-netlist:
	$(CHECK_PYTHON) scripts/gate_sim.py --name reset-netlist --test reset \
	  --netlist $(CHECK_SYNTH_TOP) --netlist $(CHECK_SYNTH_SLICE) \
	  --model $(CHECK_MACRO_MODEL) --cell-models $(CHECK_CELL_MODELS) \
	  --work $(CHECK_WORK)/reset_netlist --simulator "$(CHECK_SIMULATOR)"

# BIST through the TAP on the final netlists
check-bist:
	$(CHECK_PYTHON) scripts/gate_sim.py --name bist --test bist \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  --model $(CHECK_MACRO_MODEL) --cell-models $(CHECK_CELL_MODELS) \
	  --work $(CHECK_WORK)/bist --simulator "$(CHECK_SIMULATOR)"

check-bist-fault:
	$(CHECK_PYTHON) scripts/gate_sim.py --name bist-fault --test bist \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  --model $(CHECK_MACRO_MODEL) --cell-models $(CHECK_CELL_MODELS) \
	  --work $(CHECK_WORK)/bist_fault --simulator "$(CHECK_SIMULATOR)" \
	  $(addprefix --plusarg ,$(CHECK_FAULT))

# Flat timing and clock-path slew, one session for each corner
check-timing:
	$(CHECK_PYTHON) scripts/check_timing.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) \
	  $(if $(CHECK_TOP_SPEF),--top-spef $(CHECK_TOP_SPEF)) \
	  $(if $(CHECK_SLICE_SPEF),--slice-spef $(CHECK_SLICE_SPEF)) \
	  $(foreach mode,$(CHECK_MODES),--mode $(mode)=constraints/ars_top_$(mode).sdc) \
	  $(CHECK_TIMING_LIBS) $(CHECK_PROPAGATED) --timer "$(CHECK_TIMER)" --work $(CHECK_WORK)/timing

# Reads the summary of check-timing, which runs before it in signoff.
check-clock-slew:
	$(CHECK_PYTHON) scripts/check_clock_slew.py --constraints "constraints/ars_top*.sdc" \
	  --summary $(CHECK_WORK)/timing/summary.json

# Supply feed points for the top's IR-drop check
power-sources:
	$(CHECK_PYTHON) scripts/power_sources.py --def $(CHECK_TOP_DEF) --nets VSS,VDD --origin 24.2,24.47 \
	  --layer M9 --pitch 50 --min-pitch 50 --pad 16 --output $(CHECK_SOURCES)
	@mkdir -p $(CHECK_WORK)
	echo 'include = ["signoff/ars_top.limits.toml", "$(CHECK_SOURCES)"]' > $(CHECK_WORK)/sources.toml
	$(SIGNOFF) validate $(CHECK_WORK)/sources.toml
