# ============================================================================
# ars_slice_func.sdc : slice constraints in functional mode
# ============================================================================

set mode        func
set core_period 900.9

# Scan and test muxing are idle in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ars_slice.sdc]
