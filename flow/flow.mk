# ============================================================================
# flow.mk : layout, scan and view targets of slice and top
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
OPENROAD_EXE  ?= $(shell command -v openroad)
PICTURE_EXE   ?= $(shell command -v openroad)

SLICE_NETLIST ?= $(BUILD)/slice/synth/ars_slice.v
SLICE_SDC     ?= $(BUILD)/slice/synth/ars_slice.sdc
TOP_NETLIST   ?= $(BUILD)/top/synth/ars_top.v
TOP_SDC       ?= $(BUILD)/top/synth/ars_top.sdc

# The platform sets its own list, so this one goes on the command line. Plain
# flops with a Q output have no scan twin, and the low-drive cells crowd pins.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*

FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
           DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_ARGS)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

SLICE_WORK    := $(BUILD)/slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/ars_slice/base
SLICE_FLOW     = $(FLOW_RUN) DESIGN_CONFIG=$(ROOT)/flow/slice/config.mk \
                 WORK_HOME=$(SLICE_WORK) SDC_FILE=$(SLICE_SDC) \
                 SYNTH_NETLIST_FILES=$(SLICE_NETLIST)

TOP_WORK      := $(BUILD)/top
TOP_RESULTS   := $(TOP_WORK)/results/asap7/ars_top/base
TOP_FLOW       = $(FLOW_RUN) DESIGN_CONFIG=$(ROOT)/flow/top/config.mk \
                 WORK_HOME=$(TOP_WORK) SDC_FILE=$(TOP_SDC) \
                 SYNTH_NETLIST_FILES=$(TOP_NETLIST) SLICE_VIEWS=$(SLICE_WORK)/views \
                 SLICE_GDS=$(SLICE_FINAL)/ars_slice.gds

# Hand the netlist and its SDC to the flow as its synthesis result, and -o
# keeps the flow from synthesizing again. A changed netlist, SDC or flow script
# removes the database built from the old ones, so every step runs again.
define netlist_handover
	@mkdir -p $(2)
	@for pair in "$(1):1_2_yosys.v" "$(3):1_2_yosys.sdc"; do \
	  source=$${pair%%:*}; target=$(2)/$${pair##*:}; \
	  if ! cmp -s $$source $$target; then \
	    cp -p $$source $$target; rm -f $(2)/1_synth.odb; \
	  fi; \
	done
	@if [ -e $(2)/1_synth.odb ] && [ -n "$$(find $(ROOT)/flow -type f -newer $(2)/1_synth.odb)" ]; then \
	  rm -f $(2)/1_synth.odb; \
	fi
endef

FLOW_KEEP = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc

# Each stage writes a file that the next stage reads, so that a target builds
# the stages before it. A stage named as a goal runs even when that file is
# up to date, since the flow under it decides for itself what to run again
# and a trial with other settings must run on the same inputs.
FLOW_FORCE = $(if $(filter $(1),$(MAKECMDGOALS)),FORCE)

.PHONY: FORCE
FORCE:

# The router prints its overflow only to the log.
define overflow_lines
	@grep -h "GRT-9038\|GRT-9011" $(1)/logs/asap7/*/base/report_place.log \
	  | sed 's/^/global route: /' >> $$(ls $(1)/reports/asap7/*/base/placed.txt)
	@cat $(1)/reports/asap7/*/base/placed.txt
endef

.PHONY: place-slice abstract-slice route-slice gds-slice eco-slice views-slice picture picture-routed check-floorplan
.PHONY: chains-slice scan-slice

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

place-slice: $(SLICE_RESULTS)/3_6_place_repair_timing.odb

$(SLICE_RESULTS)/3_6_place_repair_timing.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(call FLOW_FORCE,place-slice)
	$(call netlist_handover,$(SLICE_NETLIST),$(SLICE_RESULTS),$(SLICE_SDC))
	$(SLICE_FLOW) $(call FLOW_KEEP,$(SLICE_RESULTS)) place_repair_timing
	$(SLICE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place PLACED_DEF=$(SLICE_WORK)/placed.def \
	  PLACED_NETLIST=$(SLICE_WORK)/placed.v
	$(call overflow_lines,$(SLICE_WORK))

# One session for each corner, so that each view holds its own corner's
# clock-to-output and setup and hold times.
abstract-slice: $(SLICE_RESULTS)/3_6_place_repair_timing.odb
	@mkdir -p $(SLICE_WORK)/views
	for corner in slow typ fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/abstract.tcl CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=abstract_$$corner VIEW_DIR=$(SLICE_WORK)/views || exit 1; \
	done

# The stock flow starts the clock tree from the placement before its last
# timing repair, so the repaired placement takes its place.
route-slice: $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(call FLOW_FORCE,route-slice)
	@if [ $(SLICE_RESULTS)/3_6_place_repair_timing.odb -nt $(SLICE_RESULTS)/3_place.odb ]; then \
	  cp -p $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb; \
	  touch $(SLICE_RESULTS)/3_place.odb; \
	fi
	$(SLICE_FLOW) $(call FLOW_KEEP,$(SLICE_RESULTS)) route

SLICE_FINAL := $(SLICE_WORK)/final

# The flow copies its final SDC only when the route's SDC changed, so that
# copy can be older than the database and is no target.
gds-slice: $(SLICE_RESULTS)/6_final.odb

$(SLICE_RESULTS)/6_final.odb $(addprefix $(SLICE_FINAL)/ars_slice.,def gds v spef) &: $(SLICE_RESULTS)/5_route.odb \
                                                                    $(call FLOW_FORCE,gds-slice)
	$(SLICE_FLOW) $(call FLOW_KEEP,$(SLICE_RESULTS)) finish
	rm -rf $(SLICE_ECO) $(SLICE_ECO_REPORT)
	@mkdir -p $(SLICE_FINAL)
	for kind in def gds v spef sdc; do \
	  cp -p $(SLICE_RESULTS)/6_final.$$kind $(SLICE_FINAL)/ars_slice.$$kind || exit 1; \
	done
	$(SLICE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route
	@grep -h "GRT-9011" $(SLICE_WORK)/logs/asap7/ars_slice/base/5_1_grt.log
	@cat $(SLICE_WORK)/reports/asap7/ars_slice/base/routed.txt

# ECO on the routed slice: repair on extracted wires, route the touched nets
# again, and hand the result to the stock final report and GDS merge as a
# flow variant of its own. Its final files then replace those of gds-slice.
SLICE_ECO        := $(SLICE_WORK)/results/asap7/ars_slice/eco
SLICE_ECO_REPORT := $(SLICE_WORK)/reports/asap7/ars_slice/eco
ECO_SETUP_MARGIN ?= 3
ECO_HOLD_MARGIN  ?= 3

# The route report is the ECO's last file, so an ECO that stopped part way
# runs again.
eco-slice: $(SLICE_ECO)/6_final.odb

$(SLICE_ECO)/6_final.odb $(SLICE_ECO_REPORT)/routed.txt &: $(SLICE_RESULTS)/6_final.odb $(call FLOW_FORCE,eco-slice)
	rm -rf $(SLICE_ECO) $(SLICE_ECO_REPORT)
	@mkdir -p $(SLICE_ECO) $(SLICE_ECO_REPORT)
	cp -p $(SLICE_RESULTS)/6_final.odb $(SLICE_ECO)/6_0_routed.odb
	for stage in 6_0_routed 6_1_fill 6_final; do \
	  cp -p $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO)/$$stage.sdc || exit 1; \
	done
	cp -p $(SLICE_WORK)/reports/asap7/ars_slice/base/5_route_drc.rpt $(SLICE_ECO_REPORT)/
	$(SLICE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	@mkdir -p $(SLICE_FINAL)
	for kind in def gds v spef sdc; do \
	  cp -p $(SLICE_ECO)/6_final.$$kind $(SLICE_FINAL)/ars_slice.$$kind || exit 1; \
	done
	$(SLICE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route
	@grep -h "^eco:" $(SLICE_WORK)/logs/asap7/ars_slice/eco/eco_repair.log
	@cat $(SLICE_ECO_REPORT)/routed.txt

# Views of the routed slice for the top, one session a corner as above, from
# the ECO's database.
SLICE_VARIANT = eco

SLICE_VIEWS_FILES := $(SLICE_WORK)/views/ars_slice.lef \
                     $(foreach corner,slow typ fast,$(SLICE_WORK)/views/ars_slice_$(corner).lib \
                       $(SLICE_WORK)/views/ars_slice_latency_$(corner).txt)

views-slice: $(SLICE_VIEWS_FILES)

$(SLICE_VIEWS_FILES) &: $(SLICE_ECO)/6_final.odb $(call FLOW_FORCE,views-slice)
	@mkdir -p $(SLICE_WORK)/views
	for corner in slow typ fast; do \
	  $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/abstract.tcl CORNERS=$$corner \
	    ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_DIR=$(SLICE_WORK)/views || exit 1; \
	done

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

SLICE_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/slice/config.mk)
TOP_CHAINS   := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/top/config.mk)

# The routed netlist once it exists, else the placed one
SLICE_SCAN_NETLIST ?= $(firstword $(wildcard $(SLICE_FINAL)/ars_slice.v) $(SLICE_WORK)/placed.v)
SCAN_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
               $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

chains-slice:
	python3 scripts/scan_chains.py --netlist $(SLICE_SCAN_NETLIST) --top ars_slice --chains $(SLICE_CHAINS) \
	  --order $(SLICE_RESULTS)/scan_order.txt --json doc/scan/ars_slice_chains.json \
	  --summary doc/scan_chains_slice.rst

scan-slice: chains-slice
	python3 scripts/scan_shift.py --netlist $(SLICE_SCAN_NETLIST) --top ars_slice \
	  --chains doc/scan/ars_slice_chains.json $(addprefix --liberty ,$(SCAN_LIBS)) \
	  --model models/fakeregfile_128x64.sv --work $(SLICE_WORK)/scan/shift \
	  --simulator "$(SCAN_SIMULATOR)" $(SCAN_ARGS)

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

picture:
	$(SLICE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/picture.tcl OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_LOG_NAME_STEM=picture PLACED_DEF=$(SLICE_WORK)/placed.def \
	  PICTURE=$(SLICE_WORK)/placed.png QT_QPA_PLATFORM=offscreen
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/picture.tcl OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_LOG_NAME_STEM=picture PLACED_DEF=$(TOP_WORK)/placed.def \
	  PICTURE=$(TOP_WORK)/placed.png PICTURE_DENSITY=1 QT_QPA_PLATFORM=offscreen

# Routed layouts, from the final DEFs, reduced for the documents
picture-routed:
	$(SLICE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/picture.tcl OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_LOG_NAME_STEM=picture_routed PLACED_DEF=$(SLICE_FINAL)/ars_slice.def \
	  PICTURE=$(SLICE_WORK)/routed.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/picture.tcl OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_LOG_NAME_STEM=picture_routed PLACED_DEF=$(TOP_FINAL)/ars_top.def \
	  PICTURE=$(TOP_WORK)/routed.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen
	convert $(SLICE_WORK)/routed.png -resize 50% -colors 64 doc/images/slice_routed.png
	convert $(TOP_WORK)/routed.png -colors 64 doc/images/top_routed.png

check-floorplan:
	python3 scripts/check_floorplan.py --slice-def $(SLICE_WORK)/placed.def \
	  --top-def $(TOP_WORK)/placed.def --slice-config flow/slice/config.mk \
	  --top-config flow/top/config.mk --lef "$(FLOW_HOME)/platforms/asap7/lef/*.lef" \
	  --lef $(SLICE_WORK)/views/ars_slice.lef

include $(ROOT)/flow/top.mk
