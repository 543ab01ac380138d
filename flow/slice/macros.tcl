# ============================================================================
# macros.tcl : slice macro columns facing the accumulator
# ============================================================================

# Macro m holds the partial sums of lanes 2m and 2m+1. Macros 0 and 1 stand in
# the west column with their pin edge turned east (MY), macros 2 and 3 in the
# east column with their pin edge facing west (R0), so each west macro and the
# east macro beside it form a mirrored pair around the accumulator. The columns
# stand on the south edge, away from the signal pins on the north edge, where
# the staging FIFO, the dequantize lanes and the requantize lanes are placed.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.270]

# Macro pins on M4 fall on the tracks of M4 (pitch 0.048, offset 0.012) only
# where the macro's origin is on a multiple of 2.16 um. The rows below the
# south macros are shorter than that step and fall inside the row halo, so no
# short row is left under a macro.
set step_y [ord::microns_to_dbu 2.160]

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Macros by name
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 4} {
  utl::error FLW 701 "slice needs four macros, found [llength $macros]"
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

set master [[lindex $macros 0 1] getMaster]
set macro_width  [$master getWidth]
set macro_height [$master getHeight]

set west_x  [$core xMin]
set east_x  [expr {[$core xMin] + [snap_down [expr {[$core dx] - $macro_width}] $site_width]}]
set south_y [snap_up [$core yMin] $step_y]
set north_y [expr {$south_y + [snap_up $macro_height $step_y]}]

set places [list \
  [list $west_x $south_y MY] \
  [list $west_x $north_y MY] \
  [list $east_x $south_y R0] \
  [list $east_x $north_y R0]]

foreach entry $macros place $places {
  lassign $entry name inst
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-32s %-3s at %8.3f %8.3f to %8.3f %8.3f" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
