# ============================================================================
# global_placed.tcl : stacks released, then scan chains stitched
# ============================================================================

# The chains are stitched by location, so they follow the final global
# placement, in which the bus registers stand in their stacks.
source [file join [file dirname [info script]] release.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
