# ============================================================================
# stage_release.tcl : chain stage registers movable again
# ============================================================================

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "stage: $released stacked cells set to PLACED"
