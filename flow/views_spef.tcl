# ============================================================================
# views_spef.tcl : parasitics of a routed level at one extraction corner
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb

set model $::env(VIEW_RCX_MODEL)
file delete $::env(VIEW_SPEF)

# The extractor refuses a layout with shorts and ends the session, so a
# route with router markers gets no SPEF.
define_process_corner -ext_model_index $model rcx$model
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
