# ============================================================================
# top.mk : layout and scan targets of the top
# ============================================================================

.PHONY: place-top grt-top route-top gds-top eco-top chains-top scan-top

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top reads the slice's routed views as a macro. They come first, so
# that the slice is built ahead of the top's synthesis.
place-top: $(TOP_RESULTS)/3_6_place_repair_timing.odb

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(SLICE_VIEWS_FILES) $(TOP_NETLIST) $(TOP_SDC) $(call FLOW_FORCE,place-top)
	$(call netlist_handover,$(TOP_NETLIST),$(TOP_RESULTS),$(TOP_SDC))
	$(TOP_FLOW) $(call FLOW_KEEP,$(TOP_RESULTS)) place_repair_timing
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place PLACED_DEF=$(TOP_WORK)/placed.def \
	  PLACED_NETLIST=$(TOP_WORK)/placed.v
	$(call overflow_lines,$(TOP_WORK))

# ECO on the routed top, as at the slice: the nets of the router's last
# markers are routed again first, then the repair works on extracted wires,
# the touched nets are routed again, and the result goes to the final report
# and GDS merge as a flow variant of its own, whose final files replace
# gds-top's. A route that keeps markers is handed on unrepaired, since a
# repair on global-route parasitics touched 62,822 nets (run 07).
ECO_MARKER_ROUNDS ?= 4
# repair_design on the extracted top inserted 8,186 buffers in 5,967 nets for
# 404 slew misses and 3,548 long wires, and the router then could not close
# the 20,646 nets that it had to route again (run 08), so it stays off.
ECO_REPAIR_DESIGN ?= 0
# Sign-off read 2.3 ps of hold missed on a cfg_clk path where the ECO's own
# timing had +2.9 ps at FF (run 08), so the top's ECO keeps 5 ps of hold and
# 10 ps of setup in hand, and the second, fast-corner session 10 ps of hold:
# with 6 ps there, sign-off read 0.2 ps of hold missed at FF on a slice's
# configuration answer that the ECO read at +6.0 ps (run 11). With the ports
# buffered, the hold buffers stay within the 7% of the top's cell area that
# they came to exceed without port buffers (7.55%, run 11). With 12 ps in
# the fast session they came to 7.66% (run 12), so it keeps 10 ps. Flat
# timing of both levels reads +1.96 ps of hold at FF on the layout built with
# 10 ps at 8 threads; the 0.47 ps missed in run 11 was on the layout built
# at 6 threads.
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN  ?= 5
TOP_ECO_FAST_HOLD_MARGIN ?= 10
# The first session repairs twice, the second time on the wires that the
# router drew for the first round's new and resized cells (run 09).
TOP_ECO_REPAIR_ROUNDS ?= 2
# The late wire derate of the first session's repair; 1.05 is the SDC's own.
TOP_ECO_NET_DERATE ?= 1.05
# The layout SDC is read again on the extracted tree, with the scan-output
# terms of the ECO, and the top's hook moves the chains' output latches,
# their port buffers and their clock buffer, which both sessions then keep
# as they stand.
TOP_ECO_KEEP = scan_lockup_*_out scan_out_buf_* scan_lockup_clkbuf
TOP_ECO_HOOKS = $(ROOT)/flow/top/eco_lockups.tcl
TOP_ECO_ARGS = ECO_SDC=$(TOP_SDC) ECO_EXTRA_SDC=$(ROOT)/constraints/ars_top_eco.sdc \
               ECO_PRE_REPAIR_TCL="$(strip $(TOP_ECO_HOOKS))" \
               ECO_SLEW_NETS=1 ECO_KEEP_INSTS="$(TOP_ECO_KEEP)"
TOP_ECO        := $(TOP_WORK)/results/asap7/ars_top/eco
TOP_ECO_REPORT := $(TOP_WORK)/reports/asap7/ars_top/eco

# The route report is the ECO's last file, so an ECO that stopped part way
# runs again.
eco-top: $(TOP_ECO)/6_final.odb

$(TOP_ECO)/6_final.odb $(TOP_ECO_REPORT)/routed.txt &: $(TOP_RESULTS)/6_final.odb $(call FLOW_FORCE,eco-top)
	rm -rf $(TOP_ECO) $(TOP_ECO_REPORT)
	@mkdir -p $(TOP_ECO) $(TOP_ECO_REPORT)
	cp -p $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/6_0_routed.odb
	for stage in 6_0_routed 6_1_fill 6_final; do \
	  cp -p $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/$$stage.sdc || exit 1; \
	done
	cp -p $(TOP_DRC_REPORT) $(TOP_ECO_REPORT)/
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_MARKER_ROUNDS=$(ECO_MARKER_ROUNDS) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) \
	  ECO_REPAIR_ROUNDS=$(TOP_ECO_REPAIR_ROUNDS) ECO_NET_DERATE=$(TOP_ECO_NET_DERATE) \
	  $(TOP_ECO_ARGS)
	cp -p $(TOP_SDC) $(TOP_ECO)/6_1_hold.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_hold \
	  ECO_SOURCE=6_1_fill ECO_SOURCE_SDC=6_1_hold.sdc ECO_HOLD_ONLY=1 CORNERS=fast ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(TOP_ECO_FAST_HOLD_MARGIN) $(TOP_ECO_ARGS)
	@markers=$$(grep -c "^violation type" $(TOP_ECO_REPORT)/5_route_drc.rpt); \
	if [ "$$markers" -gt 0 ]; then \
	  echo "eco-top: $$markers router markers, so the final report has no extraction and no SPEF"; \
	  $(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds RCX_RULES= || exit 1; \
	else \
	  $(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	fi
	@mkdir -p $(TOP_FINAL)
	rm -f $(TOP_FINAL)/ars_top.spef
	for kind in def gds v sdc spef; do \
	  if [ $$kind = spef ] && [ ! -e $(TOP_ECO)/6_final.spef ]; then \
	    echo "eco-top: no SPEF to hand on"; continue; \
	  fi; \
	  cp -p $(TOP_ECO)/6_final.$$kind $(TOP_FINAL)/ars_top.$$kind || exit 1; \
	done
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route
	@grep -h "^eco:" $(TOP_WORK)/logs/asap7/ars_top/eco/eco_repair.log $(TOP_WORK)/logs/asap7/ars_top/eco/eco_hold.log
	@cat $(TOP_ECO_REPORT)/routed.txt

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The top's chains pass through the slices, whose netlist and definition
# stand in for them.
TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(TOP_WORK)/final/ars_top.v) $(TOP_WORK)/placed.v)
TOP_CLOCK_ROOTS  := $(shell sed -n 's/^export SCAN_CLOCK_ROOTS *= *//p' flow/top/config.mk)

chains-top: chains-slice
	python3 scripts/scan_chains.py --netlist $(TOP_SCAN_NETLIST) --top ars_top --chains $(TOP_CHAINS) \
	  --slice-chains doc/scan/ars_slice_chains.json $(addprefix --clock-root ,$(TOP_CLOCK_ROOTS)) \
	  --order $(TOP_RESULTS)/scan_order.txt --json doc/scan/ars_top_chains.json \
	  --summary doc/scan_chains_top.rst

scan-top: chains-top
	python3 scripts/scan_shift.py --netlist $(TOP_SCAN_NETLIST) --top ars_top \
	  --chains doc/scan/ars_top_chains.json $(addprefix --liberty ,$(SCAN_LIBS)) \
	  --model models/fakeregfile_128x64.sv --model $(SLICE_SCAN_NETLIST) \
	  --work $(TOP_WORK)/scan/shift --simulator "$(SCAN_SIMULATOR)" $(SCAN_ARGS)

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

# The tree starts from the repaired placement, as at the slice. It needs the
# slices' insertion delay, which views-slice writes with the routed views.
# Detailed routing is a step of the top's own (route_open.tcl), which keeps
# a route that leaves nets open.
# A floorplan is judged at global route, ahead of the detailed route.
grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(SLICE_WORK)/views/ars_slice_latency_slow.txt \
                            $(call FLOW_FORCE,grt-top)
	@if [ $(TOP_RESULTS)/3_6_place_repair_timing.odb -nt $(TOP_RESULTS)/3_place.odb ]; then \
	  cp -p $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb; \
	  touch $(TOP_RESULTS)/3_place.odb; \
	fi
	$(TOP_FLOW) $(call FLOW_KEEP,$(TOP_RESULTS)) $(TOP_RESULTS)/5_1_grt.odb

route-top: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call FLOW_FORCE,route-top)
	@if [ ! $(TOP_RESULTS)/5_2_route.odb -nt $(TOP_RESULTS)/5_1_grt.odb ]; then \
	  $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/top/route_open.tcl RUN_LOG_NAME_STEM=5_2_route || exit 1; \
	fi
	$(TOP_FLOW) $(call FLOW_KEEP,$(TOP_RESULTS)) route

TOP_FINAL := $(TOP_WORK)/final

# The extractor keeps no parasitics of a layout with shorts (RCX-0577), so a
# route with router markers gets its final report from the global routes
# and no SPEF.
TOP_DRC_REPORT := $(TOP_WORK)/reports/asap7/ars_top/base/5_route_drc.rpt

# The ECO stage writes the final files again. Neither the SDC, as at the
# slice, nor the SPEF, which a route with router markers lacks, is a target.
gds-top: $(TOP_RESULTS)/6_final.odb

$(TOP_RESULTS)/6_final.odb $(addprefix $(TOP_FINAL)/ars_top.,def gds v) &: $(TOP_RESULTS)/5_route.odb \
                                                            $(SLICE_FINAL)/ars_slice.gds $(call FLOW_FORCE,gds-top)
	rm -rf $(TOP_WORK)/results/asap7/ars_top/eco $(TOP_WORK)/reports/asap7/ars_top/eco
	@markers=$$(grep -c "^violation type" $(TOP_DRC_REPORT)); \
	if [ "$$markers" -gt 0 ]; then \
	  echo "gds-top: $$markers router markers, so the final report has no extraction and no SPEF"; \
	  rm -f $(TOP_RESULTS)/6_final.spef; \
	  $(TOP_FLOW) $(call FLOW_KEEP,$(TOP_RESULTS)) finish RCX_RULES= || exit 1; \
	else \
	  $(TOP_FLOW) $(call FLOW_KEEP,$(TOP_RESULTS)) finish || exit 1; \
	fi
	@mkdir -p $(TOP_FINAL)
	rm -f $(TOP_FINAL)/ars_top.spef
	for kind in def gds v sdc spef; do \
	  if [ $$kind = spef ] && [ ! -e $(TOP_RESULTS)/6_final.spef ]; then \
	    echo "gds-top: no SPEF to hand on"; continue; \
	  fi; \
	  cp -p $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/ars_top.$$kind || exit 1; \
	done
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route
	@grep -h "GRT-9011" $(TOP_WORK)/logs/asap7/ars_top/base/5_1_grt.log || true
	@cat $(TOP_WORK)/reports/asap7/ars_top/base/routed.txt

# Written with the final database
$(TOP_RESULTS)/6_final.sdc: $(TOP_RESULTS)/6_final.odb ;
