# ============================================================================
# stage_stack.tcl : chain stage registers beside the west band
# ============================================================================

# The chain stage's registers and their clock gates take the stage's
# enable from the destination pins on the west edge, with the slice's share
# of the period and a clock gate's setup. Left to global placement, each
# register settled between its west, east and north pins, so the 32 gates
# spread over the whole slice and the enable's tree took 80 ps. Each register
# is held beside its west pin through global placement, in three columns,
# and released afterwards (stage_release.tcl).

set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set column_x [ord::microns_to_dbu $::env(STAGE_STACK_X)]
set column_pitch [ord::microns_to_dbu 1.4]

set stacked 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_row_stage\.flit\[([0-9]+)\]} $name -> bit]} {
    continue
  }
  if {$bit < 280} {
    set pin "flit_in_data\[$bit\]"
  } else {
    set pin "flit_in_slot\[[expr {$bit - 280}]\]"
  }
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    utl::error FLW 765 "no pin $pin for $name"
  }
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set y [expr {($pin_y / $row_height) * $row_height}]
  set x [expr {$column_x + ($bit % 3) * $column_pitch}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr stacked
}
if {$stacked != 285} {
  utl::error FLW 766 "expected 285 chain stage registers, found $stacked"
}
puts "stage: $stacked chain stage registers held beside their west pins"
