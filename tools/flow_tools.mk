# ============================================================================
# flow_tools.mk : layout tool and netlist hand-over of the flow
# ============================================================================

# The router runs the flow's OpenROAD scripts and hooks.
OPENROAD_EXE  := /usr/local/bin/laypnr

# Synthesis writes these netlists for the flow.
SLICE_NETLIST ?= $(BUILD)/slice/synth/ars_slice.v
TOP_NETLIST   ?= $(BUILD)/top/synth/ars_top.v

# The simulator runs the scan shift bench: {files} is its file list and
# {top} the bench. The cell models need no timing.
SCAN_SIMULATOR := poppy sim -f {files} --top {top} --seed 1 -nospecify --threads $(THREADS)

# Options of the router's timing repair beyond OpenROAD's: the flow's own
# repair steps move no placed cell, never place the die again and rebuild no
# cone of logic, so that the stacked buses and fenced units stay where the
# floorplan put them. Rebuilding cones for one output port 96 ps short after
# the tree, a repair removed 13,767 buffers and inserted 15,619.
FLOW_TOOL_ARGS += REPAIR_TIMING_ARGS="-skip_cell_moves -skip_placing_again -skip_remap"


# The ECO's hold repair keeps no margin in hand at endpoints that already
# meet it: on the extracted top it met four failing endpoints with 178
# buffers and then went on to 1,522 while every endpoint met the margin.
FLOW_TOOL_ARGS += HOLD_REPAIR_ARGS="-hold_missed_only"
