# ============================================================================
# config.mk : flow settings of the slice (ars_slice)
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_DIR)/common.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME                      = ars_slice
export DESIGN_NICKNAME                  = ars_slice

export ADDITIONAL_LEFS                  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS                  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY                  = fake.*

# The macro has a typical view only, which every corner reads.
export SLOW_LIB_FILES                   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES                    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL                = $(FLOW_DIR)/slice/outline.tcl
export POST_FLOORPLAN_TCL               = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL              = $(FLOW_DIR)/slice/macros.tcl
export PDN_TCL                          = $(FLOW_DIR)/slice/pdn.tcl
export POST_PDN_TCL                     = $(FLOW_DIR)/slice/supply_pins.tcl
# The abstract gives each M6 supply strap as 11 pin shapes of 9.5 um, one for
# each crossing of the top's M7 straps of its net (9.4 um pitch), so that the
# top's drop analysis feeds the slice's current along the strap as the slice
# draws it, not at the strap's middle alone (specification, section 8.1).
export SUPPLY_PIN_PIECES                = 11

export MACRO_PLACE_HALO                 = 2 2
export MACRO_ROWS_HALO_X                = 2.0
export MACRO_ROWS_HALO_Y                = 2.16

export MIN_ROUTING_LAYER                = M2
export MAX_ROUTING_LAYER                = M6

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL             = $(FLOW_DIR)/slice/pins.tcl
export IO_PLACER_H                      = M4
export IO_PLACER_V                      = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
export PLACE_DENSITY_LB_ADDON           = 0.20
export PRE_GLOBAL_PLACE_TCL             = $(FLOW_DIR)/slice/stage_stack.tcl
export POST_GLOBAL_PLACE_TCL            = $(FLOW_DIR)/slice/stage_release.tcl
export STAGE_STACK_X                   ?= 4.0
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are stitched after the first global placement, so that the pin
# placement and the second global placement see them.
export POST_GLOBAL_PLACE_SKIP_IO_TCL    = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS                      = 18

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE            = $(FLOW_DIR)/slice/wire_rc.tcl
export PRE_CTS_TCL                      = $(FLOW_DIR)/cts_detach.tcl
# Clock gates whose enables come from the chain's destination pins and the
# exchange valid pin
export CTS_LATE_GATES                   = u_row_stage.g_gate* u_merge.g_cross_gate*
export CTS_LATE_GATE_LEAD              ?= 30
export CTS_LATE_GATE_CELL               = ICGx3_ASAP7_75t_SL
export POST_CTS_TCL                     = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING           = 1

# Hold margin in ps for the repairs before routing. Flat timing at the top
# reads hold inside the block about 5 ps worse than the block alone.
export HOLD_SLACK_MARGIN                = 6

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Margins in ps for the repair on extracted wires after detailed routing.
# The input ports have a window of about 12 ps between setup and hold.
export POST_DETAIL_ROUTE_TCL            = $(FLOW_DIR)/route_repair.tcl
export ROUTE_SETUP_MARGIN               = 3
export ROUTE_HOLD_MARGIN                = 4
