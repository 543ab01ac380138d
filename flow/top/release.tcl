# ============================================================================
# release.tcl : stacked cells movable again after global placement
# ============================================================================

# The slices stay FIRM. Every stacked register and the gates beside it go back
# to PLACED, so that repair can size them and detailed placement can legalise
# around them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "release: $released stacked cells set to PLACED"
