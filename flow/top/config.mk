# ============================================================================
# config.mk : flow settings of the top (ars_top)
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_DIR)/common.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME                      = ars_top
export DESIGN_NICKNAME                  = ars_top

# Views of the placed slice, one Liberty file for each corner.
export SLICE_VIEWS                     ?= $(FLOW_DIR)/../build/slice/views
export ADDITIONAL_LEFS                  = $(SLICE_VIEWS)/ars_slice.lef
export ADDITIONAL_LIBS                  = $(SLICE_VIEWS)/ars_slice_slow.lib
export SLOW_LIB_FILES                   = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ars_slice_slow.lib
export FAST_LIB_FILES                   = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ars_slice_fast.lib
export TYP_LIB_FILES                    = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ars_slice_typ.lib

# The TAP and its registers run the test and stay off the scan chains.
export SCAN_EXCLUDE                     = u_tap.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL                = $(FLOW_DIR)/top/outline.tcl
export POST_FLOORPLAN_TCL               = $(FLOW_DIR)/top/swap_constraints.tcl
export MACRO_PLACEMENT_TCL              = $(FLOW_DIR)/top/slices.tcl
export POST_MACRO_PLACE_TCL             = $(FLOW_DIR)/top/regions.tcl
export PDN_TCL                          = $(FLOW_DIR)/top/pdn.tcl
export POST_PDN_TCL                     = $(FLOW_DIR)/top/pdn_thin.tcl
# Rail stacks stay thinned only where the global route overflowed on
# horizontal edges: the south margin from x 100 to 240 um (run 08's base
# route: 824 units at x 120 to 140 and 330 more up to x 230).
export TOP_PDN_THIN_BOXES              ?= 100 0 240 10

export MACRO_PLACE_HALO                 = 0.54 0.54
export MACRO_ROWS_HALO_X                = 0.54
export MACRO_ROWS_HALO_Y                = 0.54

export MIN_ROUTING_LAYER                = M2
export MAX_ROUTING_LAYER                = M7
export FASTROUTE_TCL                    = $(FLOW_DIR)/top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL             = $(FLOW_DIR)/top/grt_repair.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL             = $(FLOW_DIR)/top/pins.tcl

# The south pins on M7 rise straight over a slice, and the ingress and egress
# pins reach registers beside them. Port buffers would stand in the margins
# and turn every M7 pin's wire down through the margin's horizontal tracks.
export DONT_BUFFER_PORTS                = 1
export IO_PLACER_H                      = M4
export IO_PLACER_V                      = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE            = $(FLOW_DIR)/top/wire_rc.tcl
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
export PLACE_DENSITY                    = 0.70
export PRE_GLOBAL_PLACE_TCL             = $(FLOW_DIR)/top/stacks.tcl
export POST_GLOBAL_PLACE_TCL            = $(FLOW_DIR)/top/global_placed.tcl
# detours.tcl also gives each slice scan wire one buffer (scan_ports.tcl).
export PRE_DETAIL_PLACE_TCL             = $(FLOW_DIR)/top/detours.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/top/detours.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The configuration registers are clocked from the divider's gate, so a chain
# that passes between them and the engine's registers needs a lockup latch.
# The chains are stitched after the final global placement (global_placed.tcl).
export SCAN_CHAINS                      = 7
export SCAN_CLOCK_ROOTS                 = u_clk_div.u_gate.u_icg

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The slices' clock pins are held off the tree builder and fed ahead of the
# top's registers by the slices' insertion delay (cts_slices.tcl).
export PRE_CTS_TCL                      = $(FLOW_DIR)/cts_detach.tcl
export POST_CTS_TCL                     = $(FLOW_DIR)/top/cts_slices.tcl
export SKIP_CTS_REPAIR_TIMING           = 1
export HOLD_SLACK_MARGIN                = 4

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The margins still overflow at global route, so this pass routes despite
# the overflow, and detailed routing is called again on its own result until
# it leaves no marker or stops gaining (route_open.tcl). The repair after
# global route is left out: it buffered every detoured wire while 71,044
# tracks overflowed (120,190 buffers in run 06, DPL-0036), and with 3,890
# left it still resized 86,924 cells and inserted 132,808 buffers in 104,302
# nets, most for the margin that it keeps for wires still to be routed
# (run 08). The repairs after detailed routing work on extracted wires.
export GLOBAL_ROUTE_ARGS                = -allow_congestion -congestion_iterations 30 -verbose
export SKIP_INCREMENTAL_REPAIR          = 1
export DETAILED_ROUTE_END_ITERATION     = 64
export DETAILED_ROUTE_CALLS            ?= 16

export POST_DETAIL_ROUTE_TCL            = $(FLOW_DIR)/route_repair.tcl
export ROUTE_SETUP_MARGIN               = 3
export ROUTE_HOLD_MARGIN                = 4

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The slices' own GDS holds their cells and wires; the macros inside them
# have no layout of their own.
export SLICE_GDS                       ?= $(FLOW_DIR)/../build/slice/final/ars_slice.gds
export ADDITIONAL_GDS                   = $(SLICE_GDS)
export GDS_ALLOW_EMPTY                  = fake.*
