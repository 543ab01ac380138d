# ============================================================================
# ars_slice_bist.sdc : slice constraints in memory BIST
# ============================================================================

set mode        bist
set core_period 900.9

# BIST runs in functional clocking with scan idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST engine's active flag selects the macro multiplexers. Its flop
# keeps an inverted output only, so the pin takes the complement.
set bist_active [get_cells -hierarchical *bist_active_q*]
if {[llength $bist_active] != 1} {
  error "ars_slice_bist.sdc: expected one register u_mbist/bist_active_q, found [llength $bist_active]"
}
set bist_active_pin [get_pins -of_objects $bist_active -filter "direction == output"]
set bist_active_level [expr {[string match *QN [get_full_name $bist_active_pin]] ? 0 : 1}]
set_case_analysis $bist_active_level $bist_active_pin

source [file join [file dirname [info script]] ars_slice.sdc]
