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
export PDN_TCL                          = $(FLOW_DIR)/top/pdn.tcl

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

# Every port gets a buffer beside it: sign-off's electrical check fails a
# port that meets logic with no buffer between (38 ports in run 11 without
# them), and the input buffers give the ingress inputs part of the delay
# that their hold needs.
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
export PRE_DETAIL_PLACE_TCL             = $(FLOW_DIR)/top/scan_ports.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/top/scan_ports.tcl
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

# The global route must leave no overflow, and the repair after it runs on
# its wires. Detailed routing is called again on its own result until it
# leaves no marker or stops gaining (route_open.tcl).
export GLOBAL_ROUTE_ARGS                = -congestion_iterations 30 -verbose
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
