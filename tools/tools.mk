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

# eqcheck refuses inputs in its working folder and paths through links, so
# it runs in the real folder with its inputs one level below.
EQ_SLICE_NETLIST ?= $(BUILD)/slice/synth/ars_slice.v
EQ_TOP_NETLIST   ?= $(BUILD)/top/synth/ars_top.v

equiv-slice: $(EQ_SLICE_NETLIST)
	rm -rf $(BUILD)/slice/eqcheck
	mkdir -p $(BUILD)/slice/eqcheck/in
	$(GATESYN) ref --top ars_slice $(addprefix --lib ,$(ASAP7_LIBS) $(MACRO_LIB)) --ignore-assertions \
	  --remove-port scan_out -o $(BUILD)/slice/eqcheck/in/ref.v --findings $(BUILD)/slice/eqcheck/in/ref.findings $(RTL_FILES)
	cp -r $(BUILD)/slice/synth/stages $(BUILD)/slice/eqcheck/in/stages
	$(PYTHON) tools/eqcheck/prepare.py --top ars_slice --netlist $(EQ_SLICE_NETLIST) \
	  --findings $(BUILD)/slice/eqcheck/in/ref.findings --folder $(BUILD)/slice/eqcheck \
	  $(addprefix --lib ,$(ASAP7_LIBS) $(MACRO_LIB)) --clock core_clk --constant scan_en=0 \
	  --remove scan_out --wall $(EQ_WALL) --threads $(THREADS)
	cd $$(realpath $(BUILD)/slice/eqcheck) && $(EQCHECK) --config job.yaml

equiv-top: $(EQ_TOP_NETLIST)
	rm -rf $(BUILD)/top/eqcheck
	mkdir -p $(BUILD)/top/eqcheck/in
	$(GATESYN) ref --top ars_top $(addprefix --lib ,$(ASAP7_LIBS)) --blackbox ars_slice --ignore-assertions \
	  --remove-port scan_out -o $(BUILD)/top/eqcheck/in/ref.v --findings $(BUILD)/top/eqcheck/in/ref.findings $(RTL_FILES)
	cp -r $(BUILD)/top/synth/stages $(BUILD)/top/eqcheck/in/stages
	$(PYTHON) tools/eqcheck/prepare.py --top ars_top --netlist $(EQ_TOP_NETLIST) \
	  --findings $(BUILD)/top/eqcheck/in/ref.findings --folder $(BUILD)/top/eqcheck \
	  $(addprefix --lib ,$(ASAP7_LIBS)) --clock core_clk --clock tck --constant scan_en=0 \
	  --remove scan_out --wall $(EQ_WALL) --threads $(THREADS)
	cd $$(realpath $(BUILD)/top/eqcheck) && $(EQCHECK) --config job.yaml

# ----------------------------------------------------------------------------
# Project sign-off checks
# ----------------------------------------------------------------------------

# The simulator runs the gate bench: {files} is its file list and {top} the
# bench. Four states throughout, and the cell models need no timing.
CHECK_SIMULATOR ?= poppy sim -f {files} --top {top} --seed 1 -nospecify --threads $(THREADS)

# The timer runs scripts/flat_timing.tcl, one session for each corner.
CHECK_TIMER     ?= laypnr -no_init -no_splash -threads $(THREADS) -exit {script}
