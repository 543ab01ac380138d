# ============================================================================
# dont_use.tcl : cell exclusions for repair outside the stock steps
# ============================================================================

# The stock floorplan and post-placement repairs run without the platform's
# exclusions, and would bring back low-drive cells and flops without scan twins.
set_dont_use $::env(DONT_USE_CELLS)
