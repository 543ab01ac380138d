# ============================================================================
# views_lef.tcl : abstract LEF of a routed level
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb

# Each routed layer is one blockage over the whole outline, as in the
# slice's view.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
