# ============================================================================
# detours.tcl : repair buffers back into the channels beside their nets
# ============================================================================

# Repair puts buffers on the Steiner points of long nets, and many of those
# lie over a slice. Legalization then takes each one to the nearest free site,
# often a channel between columns tens of microns to the side, so a net that
# crossed a slice on M7 then needs horizontal tracks in the margins and the
# vertical tracks of the channels between columns, which the egress buses
# fill. This hook runs before detailed placement and again after the last
# repair, and ends with its own legalization.

set block [ord::get_db_block]
set halo  [ord::microns_to_dbu 0.54]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ars_slice"} {
    set box [$inst getBBox]
    lappend slices [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set fences {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

proc slice_at {x y slices} {
  foreach slice $slices {
    lassign $slice x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $slice
    }
  }
  return {}
}

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

# A buffer belongs to the tree of the first driver upstream that is not a
# buffer, and its leaves are the loads downstream that are not buffers. An
# inverter is a tree of its own. Trees with more loads than a bus stage
# (scan enable, resets) are left alone.
proc is_buffer {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isFixed]}]
}

proc is_inverter {inst} {
  return [expr {[regexp {^INV} [[$inst getMaster] getName]] && ![$inst isFixed]}]
}

proc signal_net {inst input} {
  foreach iterm [$inst getITerms] {
    if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        return $net
      }
    }
  }
  return NULL
}

proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_root {inst} {
  set net [signal_net $inst 1]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [signal_net $driver 1]
  }
  return $net
}

proc tree_box {root limit} {
  set points {}
  set buffers {}
  set frontier [list $root]
  while {[llength $frontier] > 0 && [llength $points] <= $limit} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        lappend points [term_centre $bterm]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          lappend buffers $inst
          set out [signal_net $inst 0]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          lappend points [term_centre $iterm]
        }
      }
    }
    set frontier $next
  }
  if {[llength $points] > $limit || [llength $points] == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                     [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $buffers]
}

# ----------------------------------------------------------------------------
# Vertical hops
# ----------------------------------------------------------------------------

# A buffer whose loads all stand in another horizontal channel than its
# tree's driver serves a net that crosses the slices on M7. It belongs in a
# horizontal channel on that M7 track, at the x of its loads, and not in a
# channel between columns, whose few vertical tracks the egress buses need.
set site_width    [ord::microns_to_dbu 0.054]
set row_height    [ord::microns_to_dbu 0.270]
set channel_width [expr {[ord::microns_to_dbu $::env(TOP_CHANNEL_X)] - 2 * $halo}]
set distance      0

set die [$block getDieArea]
set bands {}
set edges [list [$die yMin]]
foreach slice [lsort -integer -index 1 -unique $slices] {
  lappend edges [lindex $slice 1] [lindex $slice 3]
}
lappend edges [$die yMax]
set edges [lsort -integer -unique $edges]
for {set index 0} {$index + 1 < [llength $edges]} {incr index 2} {
  lappend bands [list [lindex $edges $index] [lindex $edges [expr {$index + 1}]]]
}

proc band_of {y bands} {
  set index 0
  foreach band $bands {
    if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
      return $index
    }
    incr index
  }
  return -1
}

array set leaf_memo {}
proc leaves {inst} {
  global leaf_memo
  set name [$inst getName]
  if {[info exists leaf_memo($name)]} {
    return $leaf_memo($name)
  }
  set leaf_memo($name) {}
  set found {}
  set net [signal_net $inst 0]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer $load]} {
        lappend found {*}[leaves $load]
      } else {
        lappend found [term_centre $iterm]
      }
      if {[llength $found] > 400} {
        break
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [term_centre $bterm]
    }
  }
  set leaf_memo($name) $found
  return $found
}

set hops 0
set done [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} {
    continue
  }
  set root [tree_root $inst]
  if {$root eq "NULL"} {
    continue
  }
  set source {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [term_centre $iterm]
    }
  }
  foreach bterm [$root getBTerms] {
    set source [term_centre $bterm]
  }
  set loads [leaves $inst]
  if {$source eq "" || [llength $loads] == 0 || [llength $loads] > 400} {
    continue
  }
  set source_band [band_of [lindex $source 1] $bands]
  set load_bands {}
  set xs {}
  foreach load $loads {
    lappend load_bands [band_of [lindex $load 1] $bands]
    lappend xs [lindex $load 0]
  }
  set load_bands [lsort -unique $load_bands]
  if {$source_band < 0 || [llength $load_bands] != 1 || $load_bands == $source_band || $load_bands < 0} {
    continue
  }

  # the band between driver and loads nearest the buffer's own y
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set index [expr {min($source_band, $load_bands)}]} {$index <= max($source_band, $load_bands)} {incr index} {
    lassign [lindex $bands $index] low high
    set target [clamp $y [expr {$low + $row_height}] [expr {$high - 2 * $row_height}]]
    set step [expr {abs($target - $y)}]
    if {![info exists chosen] || $step < [lindex $chosen 0]} {
      set chosen [list $step $target]
    }
  }
  set target_y [lindex $chosen 1]
  unset chosen

  # on the loads' span in x, and over a slice rather than in a channel
  # between columns
  set low_x  [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_x [clamp $x $low_x $high_x]
  foreach slice $slices {
    lassign $slice x0 y0 x1 y1
    if {$target_x > $x1 && $target_x < $x1 + $channel_width} {
      if {$x1 >= $low_x && ($target_x - $x1 <= $x1 + $channel_width - $target_x || $x1 + $channel_width > $high_x)} {
        set target_x [expr {$x1 - 2 * $halo}]
      } elseif {$x1 + $channel_width <= $high_x} {
        set target_x [expr {$x1 + $channel_width + 2 * $halo}]
      }
      break
    }
  }

  set width [[$inst getMaster] getWidth]
  set new_x [expr {(($target_x - $width / 2) / $site_width) * $site_width}]
  set new_y [expr {($target_y / $row_height) * $row_height}]
  incr distance [expr {abs($new_x - [$box xMin]) + abs($new_y - [$box yMin])}]
  $inst setLocation $new_x $new_y
  set current [$inst getGroup]
  if {$current ne "NULL"} {
    $current removeInst $inst
  }
  dict set done [$inst getName] 1
  incr hops
}
puts "detours: $hops buffers of nets across the slices set on their M7 track"

# ----------------------------------------------------------------------------
# Buffers off their trees
# ----------------------------------------------------------------------------

# Any other buffer or inverter that stands over a slice, or more than 5 um
# outside the box of its tree, goes to the nearest point of that box that is
# off the slices.
set slack      [ord::microns_to_dbu 5.0]
set moved      0

set work {}
foreach inst [$block getInsts] {
  if {[dict exists $done [$inst getName]]} {
    continue
  }
  if {[is_inverter $inst]} {
    set input  [signal_net $inst 1]
    set output [signal_net $inst 0]
    if {$input ne "NULL" && $output ne "NULL"} {
      set tree [tree_box $output 400]
      if {$tree ne ""} {
        lassign [lindex $tree 0] low_x low_y high_x high_y
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [term_centre $iterm] x y
            set low_x  [expr {min($low_x, $x)}]
            set low_y  [expr {min($low_y, $y)}]
            set high_x [expr {max($high_x, $x)}]
            set high_y [expr {max($high_y, $y)}]
          }
        }
        lappend work [list $inst [list $low_x $low_y $high_x $high_y]]
      }
    }
    dict set done [$inst getName] 1
    continue
  }
  if {![is_buffer $inst]} {
    continue
  }
  set root [tree_root $inst]
  if {$root eq "NULL"} {
    continue
  }
  set tree [tree_box $root 400]
  if {$tree eq ""} {
    dict set done [$inst getName] 1
    continue
  }
  lassign $tree bounds buffers
  foreach buffer $buffers {
    if {![dict exists $done [$buffer getName]]} {
      dict set done [$buffer getName] 1
      lappend work [list $buffer $bounds]
    }
  }
}

foreach entry $work {
  lassign $entry inst bounds
  lassign $bounds low_x low_y high_x high_y
  set master [$inst getMaster]

  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outside [expr {$x < $low_x - $slack || $x > $high_x + $slack ||
                     $y < $low_y - $slack || $y > $high_y + $slack}]
  if {!$outside && [slice_at $x $y $slices] eq ""} {
    continue
  }

  # Nearest point of the box, then off the slice across one of its edges.
  # A step north or south keeps the buffer on its wire's M7 track, while a
  # step east or west costs horizontal tracks in the channels, so the latter
  # counts four times.
  set target_x [clamp $x $low_x $high_x]
  set target_y [clamp $y $low_y $high_y]
  set slice [slice_at $target_x $target_y $slices]
  if {$slice ne ""} {
    lassign $slice x0 y0 x1 y1
    set options {}
    foreach {edge_x edge_y weight} [list $x0 $target_y 4 $x1 $target_y 4 $target_x $y0 1 $target_x $y1 1] {
      set inside [expr {$edge_x >= $low_x && $edge_x <= $high_x && $edge_y >= $low_y && $edge_y <= $high_y}]
      set step [expr {$weight * (abs($edge_x - $target_x) + abs($edge_y - $target_y))}]
      lappend options [list [expr {$inside ? $step : $step + 1000000000}] $edge_x $edge_y]
    }
    lassign [lindex [lsort -integer -index 0 $options] 0] step target_x target_y
  }

  # whole sites and rows, outside the slice
  set width [$master getWidth]
  set new_x [expr {(($target_x - $width / 2) / $site_width) * $site_width}]
  set new_y [expr {($target_y / $row_height) * $row_height}]
  if {$slice ne "" && $target_x == [lindex $slice 0]} {
    set new_x [expr {$new_x - $width}]
  }
  if {$slice ne "" && $target_y == [lindex $slice 1]} {
    set new_y [expr {$new_y - $row_height}]
  }
  incr distance [expr {abs($new_x - [$box xMin]) + abs($new_y - [$box yMin])}]
  $inst setLocation $new_x $new_y
  incr moved

  set current [$inst getGroup]
  if {$current ne "NULL"} {
    $current removeInst $inst
  }
}

puts [format "detours: %d buffers moved back beside their nets, %.0f um in all" \
  $moved [ord::dbu_to_microns $distance]]

# ----------------------------------------------------------------------------
# Buffer chains along a channel
# ----------------------------------------------------------------------------

# A bus bit's hop between stacked registers runs along one horizontal
# channel. Legalization leaves its repair buffers out of order along it, and a
# buffer that stands beyond the next one takes the bit's wire back over its
# own tracks. The buffers of a chain whose driver and single load stand in one
# channel are spread evenly along the line between them, in chain order, and
# the legalization below takes each to the nearest free site.
set channel_height [ord::microns_to_dbu 10.0]
set straightened 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [dict exists $seen [$inst getName]]} {
    continue
  }
  set root [tree_root $inst]
  if {$root eq "NULL" || [llength [$root getBTerms]] > 0} {
    continue
  }
  set chain {}
  set leaf  NULL
  set net   $root
  for {set depth 0} {$depth < 16} {incr depth} {
    set next   {}
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend next [$iterm getInst]
      } else {
        lappend others $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    if {[llength $next] == 1 && ($net eq $root || [llength $others] == 0)} {
      lappend chain [lindex $next 0]
      set net [signal_net [lindex $next 0] 0]
      if {$net eq "NULL"} {
        break
      }
      continue
    }
    if {[llength $next] == 0 && [llength $others] == 1} {
      set leaf [lindex $others 0]
    }
    break
  }
  foreach buffer $chain {
    dict set seen [$buffer getName] 1
  }
  if {$leaf eq "NULL" || [llength $chain] == 0} {
    continue
  }

  set driver NULL
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [term_centre $driver] x0 y0
  lassign [term_centre $leaf] x1 y1
  if {abs($y1 - $y0) > $channel_height || [slice_at $x0 $y0 $slices] ne "" ||
      [slice_at $x1 $y1 $slices] ne "" ||
      [slice_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $slices] ne ""} {
    continue
  }

  set count [llength $chain]
  set index 0
  foreach buffer $chain {
    incr index
    set master [$buffer getMaster]
    set x [expr {$x0 + $index * ($x1 - $x0) / ($count + 1)}]
    set y [expr {$y0 + $index * ($y1 - $y0) / ($count + 1)}]
    $buffer setLocation [expr {(($x - [$master getWidth] / 2) / $site_width) * $site_width}] \
      [expr {($y / $row_height) * $row_height}]
  }
  incr straightened
}
puts "detours: $straightened buffer chains spread along their channels"

# ----------------------------------------------------------------------------
# Slice scan wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_ports.tcl]

# ----------------------------------------------------------------------------
# Fence membership
# ----------------------------------------------------------------------------

# Detailed placement treats every region as a fence and pushes out the cells
# that do not belong to it, up to 180 um away. A free cell that stands in a
# region therefore joins it, which keeps the regions inclusive as intended.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1 group
    if {[$box xMin] >= $x0 && [$box xMin] < $x1 && [$box yMin] >= $y0 && [$box yMin] < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "detours: $joined free cells joined the region they stand in"

detailed_placement
