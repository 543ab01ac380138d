# ============================================================================
# outline.tcl : slice outline from the netlist's cell area
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization   0.66
set growth        0.15
set channel_x     $::env(TOP_CHANNEL_X)
set channel_y     $::env(TOP_CHANNEL_Y)
set margin_y      0.270

# Cell area grows from the scan netlist to routing by the clock tree, the
# repair buffers and the taps. The growth share covers that, so the outline
# holds 66% once the layout is complete, not at the floorplan.

# ----------------------------------------------------------------------------
# Area of the netlist
# ----------------------------------------------------------------------------

# The stock step repairs timing after this hook, without the exclusions.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # scan twin of the same drive, as the swap after the floorplan will make it
  if {[regexp {^DFFHQN?x([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$twin ne "NULL"} {
      set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    }
    incr flop_count
  }
}

set projected [expr {($cell_area + $scan_area) * (1.0 + $growth)}]
set core_area [expr {($projected + $macro_area) / $utilization}]

# ----------------------------------------------------------------------------
# Shape
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the area projected then: with
# H = (3 W + 4 cx - 3 cy) / 2 the die is square. It stays fixed, and the
# report gives the utilization that the present netlist projects into it.
set width       104.544
set height      162.000
set core_height [expr {$height - 2.0 * $margin_y}]

set die_width  [expr {3.0 * $width + 4.0 * $channel_x}]
set die_height [expr {2.0 * $height + 3.0 * $channel_y}]

# ----------------------------------------------------------------------------
# Report and hand over
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
    "flops"                      $flop_count \
    "cell area (um2)"            [format %.1f $cell_area] \
    "scan swap (um2)"            [format %.1f $scan_area] \
    "growth share"               $growth \
    "projected cell area (um2)"  [format %.1f $projected] \
    "macro area (um2)"           [format %.1f $macro_area] \
    "utilization target"         $utilization \
    "core area needed (um2)"     [format %.1f $core_area] \
    "slice width (um)"           [format %.3f $width] \
    "slice height (um)"          [format %.3f $height] \
    "slice area (um2)"           [format %.1f [expr {$width * $height}]] \
    "core height (um)"           [format %.3f $core_height] \
    "projected utilization"      [format %.3f [expr {($projected + $macro_area) / ($width * $core_height)}]] \
    "top die (um)"               [format "%.3f x %.3f" $die_width $die_height]] {
  puts $report [format "%-28s %s" $label $value]
  puts [format "outline: %-28s %s" $label $value]
}
close $report

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $margin_y $width [expr {$height - $margin_y}]]
