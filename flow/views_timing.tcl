# ============================================================================
# views_timing.tcl : one corner's Liberty of a routed level
# ============================================================================

# The make target runs this once for each corner with CORNERS naming that
# corner alone, as for the slice's views.
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc from it,
# which the level that reads this view adds again with its own driver.
set sdc_in  [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_out [open $::env(OBJECTS_DIR)/views_timing_$view_corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $::env(OBJECTS_DIR)/views_timing_$view_corner.sdc

if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every Liberty corner reads the SPEF of the first extraction corner, since
# the platform's rules hold no corner of their own for SS or FF.
read_spef $::env(VIEW_SPEF)

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

set lib $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -corner $view_corner -library_name $::env(DESIGN_NAME)_$view_corner $lib
