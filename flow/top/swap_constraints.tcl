# ============================================================================
# swap_constraints.tcl : scan swap with the timing exceptions kept
# ============================================================================

source [file join [file dirname [info script]] .. scan_swap.tcl]

# The swap replaces every flop by a new instance of the same name, and the
# exceptions that name the old instances (the BIST fail bits and the start
# synchronizer toward tck) are dropped with them. Reading the synthesis
# constraints again restores them before the floorplan writes its own.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
