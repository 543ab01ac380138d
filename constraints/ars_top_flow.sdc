# ============================================================================
# ars_top_flow.sdc : top constraints for synthesis and layout
# ============================================================================

# Functional clocking with test_mode and scan_en left free, so that one
# layout covers the paths of every mode.
set mode        flow
set core_period 900.9
set cfg_edges   {1 2 5}

source [file join [file dirname [info script]] ars_top.sdc]
