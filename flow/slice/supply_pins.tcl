# ============================================================================
# supply_pins.tcl : keep the slice's supply pins on M6 only
# ============================================================================

# The core fills the die, so the grid also makes pins of the rails and the
# macro straps where they touch the die edge. The top joins the slice only
# from M7 onto the M6 straps, so every other pin shape is dropped.

set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M6]

foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }

  # The grid adds a short stub at each end of a strap that already is a pin.
  set straps {}
  foreach rect $kept {
    lassign $rect x1 y1 x2 y2
    set inside 0
    foreach other $kept {
      lassign $other ox1 oy1 ox2 oy2
      if {$other ne $rect && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend straps $rect
    }
  }
  set kept [lsort -unique $straps]

  if {[llength $kept] == 0} {
    utl::error FLW 721 "$name has no strap on M6 at the die edge"
  }
  foreach rect $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer {*}$rect
    $bpin setPlacementStatus FIRM
  }
  puts "supply: $name has [llength $kept] pin shapes on M6"
}
