# ============================================================================
# outline.tcl : top die from the slice's size and the channels
# ============================================================================

# The stock step repairs timing after this hook, without the exclusions.
set_dont_use $::env(DONT_USE_CELLS)

set channel_x $::env(TOP_CHANNEL_X)
set channel_y $::env(TOP_CHANNEL_Y)
set margin_y  0.270

set slice [[ord::get_db] findMaster ars_slice]
if {$slice eq "NULL"} {
  utl::error FLW 731 "no view of ars_slice was read"
}
set slice_width  [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

# Three columns and two rows of slices, with one channel between each pair and
# one along every die edge. The top has no region of its own.
set die_width  [expr {3.0 * $slice_width + 4.0 * $channel_x}]
set m4_pitch   [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set die_height [expr {2.0 * $slice_height + 3.0 * $channel_y - $m4_pitch / 2.0}]

# One row stays free along the north and south die edges, so that no rail
# lies on the die edge.
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $margin_y $die_width [expr {$die_height - $margin_y}]]

puts [format "outline: slice %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $die_width $die_height]
