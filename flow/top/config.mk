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

export MACRO_PLACE_HALO                 = 0.54 0.54
export MACRO_ROWS_HALO_X                = 0.54
export MACRO_ROWS_HALO_Y                = 0.54

export MIN_ROUTING_LAYER                = M2
export MAX_ROUTING_LAYER                = M7

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL             = $(FLOW_DIR)/top/pins.tcl
export IO_PLACER_H                      = M4
export IO_PLACER_V                      = M5

# Stretch of the east edge, centred on the middle channel, that holds the
# egress pins and the egress skid buffer.
export TOP_EGRESS_SPAN                  = 160

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE            = $(FLOW_DIR)/top/wire_rc.tcl
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
export PLACE_DENSITY                    = 0.70
export PRE_GLOBAL_PLACE_TCL             = $(FLOW_DIR)/top/stacks.tcl
export POST_GLOBAL_PLACE_TCL            = $(FLOW_DIR)/top/global_placed.tcl
export PRE_DETAIL_PLACE_TCL             = $(FLOW_DIR)/top/detours.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/top/detours.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The configuration registers are clocked from the divider's gate, so a chain
# that passes between them and the engine's registers needs a lockup latch.
# The chains are stitched after the final global placement (global_placed.tcl).
export SCAN_CHAINS                      = 20
export SCAN_CLOCK_ROOTS                 = u_clk_div.u_gate.u_icg
