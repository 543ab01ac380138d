# ============================================================================
# pdn_thin.tcl : fewer rail via stacks in the margins that run east to west
# ============================================================================

# Each M7 strap meets every rail of its net with a via stack from M2 to M7,
# whose pads on M4 and M6 take the horizontal tracks beside each rail. In the
# south and north margins and the middle channel, the ingress buses run east
# to west across every strap, and the strap columns held the global route's
# tightest cells (run 07: 17 to 24 tracks where 29 stand between straps).
# There the rails run the die's whole width, so each strap feeds only every
# other rail of its net, alternating from strap to strap: every rail is still
# fed every 18.8 um, and the rail's own drop over that span stays under about
# 2 mV at the channels' cell density. The channels between columns, whose
# rails are only 10 um long, keep every stack.

# Thinned, though, the margins' rails dropped 10 to 14 mV between stacks in
# the release run, against 11.2 mV for the whole top, so the thinning now
# stands only in the boxes of TOP_PDN_THIN_BOXES (x0 y0 x1 y1 in um, four
# numbers a box): the stretches where the global route overflows on
# horizontal edges. Everywhere else each strap feeds every rail of its net.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set thin_boxes {}
foreach {x0 y0 x1 y1} $::env(TOP_PDN_THIN_BOXES) {
  lappend thin_boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                           [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
if {[llength $thin_boxes] == 0} {
  utl::error FLW 792 "pdn_thin: TOP_PDN_THIN_BOXES holds no box"
}
proc in_thin_box {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set die   [$block getDieArea]

set strap_pitch [expr {round(9.40 * $dbu)}]
set rail_pitch  [expr {round(0.54 * $dbu)}]
set stack_vias  {VIA23 VIA34 VIA45 via5_6 via6_7}

# Rows of the slices: a stack whose centre lies in no slice row's height
# stands in a margin that runs east to west. The rails of the rows next to a
# slice row end at the slices' halo, in pieces as short as a channel, so the
# stacks within 1.08 um of a slice row all stay (1,220 pins on such pieces
# were cut off in run 08 without this).
set edge [expr {round(1.08 * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend rows [list [expr {[$box yMin] - $edge}] [expr {[$box yMax] + $edge}]]
  }
}
if {[llength $rows] == 0} {
  utl::error FLW 790 "pdn_thin: no slice placed"
}

proc in_margin {y rows} {
  foreach row $rows {
    lassign $row y0 y1
    if {$y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

proc via_name {box} {
  if {[$box getTechVia] ne "NULL"} {
    return [[$box getTechVia] getName]
  }
  return [[$box getBlockVia] getName]
}

# A stack is its vias from V2 to V6 and the pads that pdngen draws for them
# on M3 to M6, all centred on the crossing of strap and rail.
set pad_layers {M3 M4 M5 M6}
set pad_size   [expr {round(1.0 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stacks [dict create]
  set pads   [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] in $pad_layers &&
            [$box getDX] < $pad_size && [$box getDY] < $pad_size} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend pads "$x $y" $box
        }
        continue
      }
      set name [via_name $box]
      set stack_via 0
      foreach prefix $stack_vias {
        if {[string match "${prefix}_*" $name] && ![string match "via6_7_544_288*" $name]} {
          set stack_via 1
        }
      }
      if {!$stack_via} {
        continue
      }
      lassign [$box getViaXY] x y
      dict lappend stacks "$x $y" $box
    }
  }
  set kept 0
  set removed 0
  dict for {centre boxes} $stacks {
    lassign $centre x y
    if {![in_margin $y $rows] || ![in_thin_box $x $y $thin_boxes]} {
      incr kept
      continue
    }
    set strap [expr {($x - [$die xMin]) / $strap_pitch}]
    set rail  [expr {($y - [$die yMin]) / $rail_pitch}]
    if {($strap + $rail) % 2 == 0} {
      incr kept
      continue
    }
    if {[dict exists $pads $centre]} {
      lappend boxes {*}[dict get $pads $centre]
    }
    foreach box $boxes {
      odb::dbSBox_destroy $box
    }
    incr removed
  }
  if {$removed == 0} {
    utl::error FLW 791 "pdn_thin: no rail stack of $net_name stands in a margin"
  }
  puts "pdn_thin: $net_name keeps $kept rail stacks and drops $removed in the margins"
}
