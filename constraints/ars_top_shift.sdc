# ============================================================================
# ars_top_shift.sdc : top constraints in scan shift
# ============================================================================

# scan_en holds the divider's gate open, so cfg_clk follows every core_clk
# edge in shift.
set mode        shift
set core_period 5000
set cfg_edges   {1 2 3}

# Shift runs with the test logic selected. scan_en stays free and is timed
# as a port.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ars_top.sdc]
