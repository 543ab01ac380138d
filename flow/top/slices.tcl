# ============================================================================
# slices.tcl : six slices in two rows, pin edges on the middle channel
# ============================================================================

# u_slice0 to u_slice2 stand in the south row from west to east, u_slice3 to
# u_slice5 in the north row, mirrored about the x axis so that every slice's
# pin edge faces the middle channel.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set channel_x [ord::microns_to_dbu $::env(TOP_CHANNEL_X)]
set channel_y [ord::microns_to_dbu $::env(TOP_CHANNEL_Y)]

# ----------------------------------------------------------------------------
# Slices by name
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ars_slice"} {
    if {![regexp {^u_slice([0-5])$} [$inst getName] -> index]} {
      utl::error FLW 741 "unexpected slice instance [$inst getName]"
    }
    lappend slices [list $index $inst]
  }
}
if {[llength $slices] != 6} {
  utl::error FLW 742 "top needs six slices, found [llength $slices]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The slice's side pins lie on its M4 tracks. Mirrored, they fall on the
# top's tracks only with the origin half a pitch off the grid.
set m4_pitch      [[$tech findLayer M4] getPitch]
set mirror_offset [expr {$m4_pitch / 2}]

set master [[lindex $slices 0 1] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

foreach entry [lsort -integer -index 0 $slices] {
  lassign $entry index inst
  set column [expr {$index % 3}]
  set row    [expr {$index / 3}]
  set x [expr {$channel_x + $column * ($width + $channel_x)}]
  set y [expr {$channel_y + $row * ($height + $channel_y - $mirror_offset)}]
  set orient [expr {$row == 0 ? "R0" : "MX"}]

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # No top cell stands on a slice, and no top signal crosses one below M7.
  # The routing blockage stops short of the edges, where the slice's pins are.
  set inset [ord::microns_to_dbu 0.5]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }

  puts [format "slice %-9s %-2s at %8.3f %8.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
