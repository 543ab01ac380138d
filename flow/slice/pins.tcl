# ============================================================================
# pins.tcl : slice signal pins on the middle-channel edge
# ============================================================================

# Every signal pin stands on the north edge, which faces the top's middle
# channel. The north row of slices is mirrored about the x axis at the top, so
# its pins face the same channel from above.

set block [ord::get_db_block]

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signals [$bterm getName]
}

set_io_pin_constraint -pin_names $signals -region top:*
puts "pins: [llength $signals] signal pins on the north edge"
