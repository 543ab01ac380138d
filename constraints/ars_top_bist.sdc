# ============================================================================
# ars_top_bist.sdc : top constraints in memory BIST
# ============================================================================

# The BIST multiplexers stand inside the slices, whose own bist mode selects
# them. The top runs its BIST controller in functional clocking.
set mode        bist
set core_period 900.9
set cfg_edges   {1 2 5}

# BIST runs with scan and test muxing idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ars_top.sdc]
