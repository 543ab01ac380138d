# ============================================================================
# ars_slice_shift.sdc : slice constraints in scan shift
# ============================================================================

set mode        shift
set core_period 5000

# Shift runs with the test logic selected. scan_en stays free and is timed
# as a port.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ars_slice.sdc]
