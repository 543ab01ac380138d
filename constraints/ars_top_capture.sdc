# ============================================================================
# ars_top_capture.sdc : top constraints in at-speed scan capture
# ============================================================================

set mode        capture
set core_period 900.9
set cfg_edges   {1 2 5}

# Capture pulses run at speed with the test logic selected and the chains
# loading their functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ars_top.sdc]
