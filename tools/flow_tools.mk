# ============================================================================
# flow_tools.mk : layout tool and netlist hand-over of the flow
# ============================================================================

# The router runs the flow's OpenROAD scripts and hooks.
OPENROAD_EXE  := /usr/local/bin/laypnr

# Synthesis writes these netlists for the flow.
SLICE_NETLIST ?= $(BUILD)/slice/synth/ars_slice.v
TOP_NETLIST   ?= $(BUILD)/top/synth/ars_top.v
