# ============================================================================
# tools.mk : synthesis and equivalence targets
# ============================================================================

GATESYN  ?= gatesyn
EQCHECK  ?= eqcheck
PYTHON   ?= python3
EQ_WALL  ?= 3600

ASAP7_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
ASAP7_LIBS    := $(foreach vt,LVT RVT SLVT, \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB     := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

RTL_DIR       ?= rtl
RTL_FILES     := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILES     := $(wildcard constraints/*.sdc)

.PHONY: synth-slice synth-top equiv-slice equiv-top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-slice: $(BUILD)/slice/synth/ars_slice.v $(BUILD)/slice/synth/ars_slice.sdc
synth-top:   $(BUILD)/top/synth/ars_top.v $(BUILD)/top/synth/ars_top.sdc

$(BUILD)/slice/synth/ars_slice.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	rm -rf $(@D)/stages && mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl slice $(@D) $(THREADS) $(RTL_DIR) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|OUT-|SDC-|threshold mix" $(@D)/synth.log || true

$(BUILD)/top/synth/ars_top.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	rm -rf $(@D)/stages && mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top $(@D) $(THREADS) $(RTL_DIR) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|OUT-|SDC-|threshold mix" $(@D)/synth.log || true

# The layout flow copies its SDC, so it gets the flow mode as one file with
# the shared constraints written in place of their source line.
INLINE_SDC = awk '/^source .*info script/ { while ((getline line < "$(word 2,$^)") > 0) print line; next } { print }' $< > $@

$(BUILD)/slice/synth/ars_slice.sdc: constraints/ars_slice_flow.sdc constraints/ars_slice.sdc
	mkdir -p $(@D)
	$(INLINE_SDC)

$(BUILD)/top/synth/ars_top.sdc: constraints/ars_top_flow.sdc constraints/ars_top.sdc
	mkdir -p $(@D)
	$(INLINE_SDC)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

.PHONY: equiv-slice-final equiv-top-final

# eqcheck refuses inputs in its working folder and paths through links, so
# it runs in the real folder with its inputs one level below.
EQ_SLICE_NETLIST       ?= $(BUILD)/slice/synth/ars_slice.v
EQ_TOP_NETLIST         ?= $(BUILD)/top/synth/ars_top.v
EQ_SLICE_FINAL_NETLIST ?= $(BUILD)/slice/final/ars_slice.v
EQ_TOP_FINAL_NETLIST   ?= $(BUILD)/top/final/ars_top.v
EQ_SLICE_HINTS         ?= $(BUILD)/slice/synth/stages
EQ_TOP_HINTS           ?= $(BUILD)/top/synth/stages
EQ_WORK                ?= $(BUILD)

EQ_SLICE_LIBS := $(addprefix --lib ,$(ASAP7_LIBS) $(MACRO_LIB))
EQ_TOP_LIBS   := $(addprefix --lib ,$(ASAP7_LIBS))

# Reference and netlist copy lose scan_out, which the RTL ties to 0 and the
# stitched netlist drives from the chain ends. scan_en is held at 0, so the
# scan inputs and the lockup latches that feed them go unobserved. The rest
# of a layout netlist is compared, clock tree, tie cells and clock gates
# included. The checker drops fill and tap cells without pins by itself and
# counts them in its verdict.
#   $(1) level  $(2) netlist  $(3) work folder  $(4) hints  $(5) libraries
#   $(6) further reference options  $(7) clock options
define equiv_run
	rm -rf $(3)
	mkdir -p $(3)/in
	$(GATESYN) ref --top ars_$(1) $(5) $(6) --ignore-assertions --remove-port scan_out \
	  -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(RTL_FILES)
	cp -r $(4) $(3)/in/stages
	$(PYTHON) tools/eqcheck/prepare.py --top ars_$(1) --netlist $(2) \
	  --findings $(3)/in/ref.findings --folder $(3) $(5) $(7) --constant scan_en=0 \
	  --remove scan_out --wall $(EQ_WALL) --threads $(THREADS)
	cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml
endef

EQ_SLICE_CLOCKS := --clock core_clk
EQ_TOP_CLOCKS   := --clock core_clk --clock tck

equiv-slice: $(EQ_SLICE_NETLIST)
	$(call equiv_run,slice,$<,$(EQ_WORK)/slice/eqcheck,$(EQ_SLICE_HINTS),$(EQ_SLICE_LIBS),,$(EQ_SLICE_CLOCKS))

equiv-top: $(EQ_TOP_NETLIST)
	$(call equiv_run,top,$<,$(EQ_WORK)/top/eqcheck,$(EQ_TOP_HINTS),$(EQ_TOP_LIBS),--blackbox ars_slice,$(EQ_TOP_CLOCKS))

# The routed netlists take the hints of the synthesis they came from.
equiv-slice-final: $(EQ_SLICE_FINAL_NETLIST)
	$(call equiv_run,slice,$<,$(EQ_WORK)/slice/eqcheck_final,$(EQ_SLICE_HINTS),$(EQ_SLICE_LIBS),,$(EQ_SLICE_CLOCKS))

equiv-top-final: $(EQ_TOP_FINAL_NETLIST)
	$(call equiv_run,top,$<,$(EQ_WORK)/top/eqcheck_final,$(EQ_TOP_HINTS),$(EQ_TOP_LIBS),--blackbox ars_slice,$(EQ_TOP_CLOCKS))

# ----------------------------------------------------------------------------
# Project sign-off checks
# ----------------------------------------------------------------------------

# The simulator runs the gate bench: {files} is its file list and {top} the
# bench. Four states throughout, and the cell models need no timing.
CHECK_SIMULATOR ?= poppy sim -f {files} --top {top} --seed 1 -nospecify --threads $(THREADS)

# The timer runs scripts/flat_timing.tcl, one session for each corner.
CHECK_TIMER     ?= laypnr -no_init -no_splash -threads $(THREADS) -exit {script}

# ----------------------------------------------------------------------------
# RTL benches
# ----------------------------------------------------------------------------

# The simulator runs an RTL bench in four states.
#   $(1) file list  $(2) bench  $(3) macros to define  $(4) plusargs
rtl_sim = poppy sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(addprefix +define+,$(3)) $(4)
