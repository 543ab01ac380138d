# ============================================================================
# ars_top_func.sdc : top constraints in functional mode
# ============================================================================

set mode        func
set core_period 900.9
set cfg_edges   {1 2 5}

# Scan and test muxing are idle in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ars_top.sdc]
