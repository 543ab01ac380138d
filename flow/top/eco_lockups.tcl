# ============================================================================
# eco_lockups.tcl : the top chains' output latches moved beside their ports
# ============================================================================

# Scan stitching puts a chain's output latch at its last flop, wherever
# placement ended the chain, and the wire to the scan_out port on the south
# edge follows the falling edge that the latch launches on. In run 08,
# chain 1 ended in the north-west corner and its latch reached scan_out[1]
# 555 um away through nine buffers, 300 ps late in shift. Here the latch
# moves beside its port and the buffers move before it, so that the long
# wire runs from the last flop's rising edge to the latch instead. Sourced
# by eco_repair.tcl (ECO_PRE_REPAIR_TCL), which routes the nets returned in
# ::eco_hook_nets and legalizes the cells in ::eco_hook_insts.

set block [ord::get_db_block]
set ::eco_hook_nets  [dict create]
set ::eco_hook_insts {}
set latches {}
set moved 0

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Free sites in the rows beside a port: the nearest gap of the given width
# in the rows that the port's edge margin holds, searched outward in x. The
# legalizer alone moved two latches into the middle channel, 180 um away.
proc eco_free_spot {block x y width} {
  set die   [$block getDieArea]
  set reach [expr {40 * [$block getDbUnitsPerMicron]}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} {
      continue
    }
    lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
  }
  set busy [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach ||
        [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
      continue
    }
    dict lappend busy [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    if {[lindex $entry 0] > $reach} {
      break
    }
    set site [[$row getSite] getWidth]
    set taken [expr {[dict exists $busy [$box yMin]] ? [dict get $busy [$box yMin]] : {}}]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set clear 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  return {}
}

for {set chain 0} {1} {incr chain} {
  set latch [$block findInst "scan_lockup_${chain}_out"]
  if {$latch eq "NULL"} {
    break
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 795 "eco_lockups: no port scan_out\[$chain\] for [$latch getName]"
  }
  set port_net [$bterm getNet]
  set d_term   [$latch findITerm D]
  set q_term   [$latch findITerm Q]
  set d_net    [$d_term getNet]
  set q_net    [$q_term getNet]

  if {$q_net ne $port_net} {
    # latch -> buffers -> port becomes buffers -> latch -> port
    set last [eco_driver $port_net]
    if {$last eq ""} {
      utl::error FLW 796 "eco_lockups: scan_out\[$chain\] has no driver"
    }
    $d_term disconnect
    $q_term disconnect
    foreach iterm [$q_net getITerms] {
      $iterm disconnect
      $iterm connect $d_net
    }
    odb::dbNet_destroy $q_net
    $last disconnect
    set feed [odb::dbNet_create $block "scan_lockup_${chain}_out_feed"]
    $last connect $feed
    $d_term connect $feed
    dict set ::eco_hook_nets [$feed getName] $feed
    dict set ::eco_hook_nets [$d_net getName] $d_net
  } else {
    $q_term disconnect
  }

  # The port keeps a buffer of its own between the latch and the pin.
  set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buf_$chain"]
  set q_net [odb::dbNet_create $block "scan_lockup_${chain}_out_q"]
  $q_term connect $q_net
  [$out_buffer findITerm A] connect $q_net
  [$out_buffer findITerm Y] connect $port_net
  dict set ::eco_hook_nets [$q_net getName] $q_net
  dict set ::eco_hook_nets [$port_net getName] $port_net

  # Beside the port, in the nearest free sites of its margin
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set die [$block getDieArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {[$box yMin] <= [$die yMin]} {
    set y [expr {[$die yMin] + $row_height}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set y [expr {[$die yMax] - 2 * $row_height}]
  } else {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pair_width [expr {[[$latch getMaster] getWidth] + [[$out_buffer getMaster] getWidth]}]
  set spot [eco_free_spot $block $x $y $pair_width]
  if {$spot eq ""} {
    utl::error FLW 800 "eco_lockups: no free sites beside scan_out\[$chain\]"
  }
  lassign $spot sx sy orient
  $out_buffer setOrient $orient
  $out_buffer setLocation $sx $sy
  $out_buffer setPlacementStatus PLACED
  $latch setOrient $orient
  $latch setLocation [expr {$sx + [[$out_buffer getMaster] getWidth]}] $sy
  $latch setPlacementStatus PLACED
  # A latch that stitching had put among a placement region's cells stays
  # that region's member, and legalization took chain 13's back into the
  # middle channel's control region, 172 um from its port (a trial on the
  # release run's route). It leaves the region with its move.
  set group [$latch getGroup]
  if {$group ne "NULL"} {
    $group removeInst $latch
    puts "eco: [$latch getName] leaves the placement region [$group getName]"
  }
  lappend ::eco_hook_insts $out_buffer
  set x $sx
  set y $sy

  # The latch takes its clock from the nearest leaf of the ungated core_clk
  # tree, not from the last flop's leaf across the die.
  set clk_term [$latch findITerm CLK]
  set old_clock [$clk_term getNet]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {$inst eq $latch || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL"} {
      continue
    }
    set net [$clk getNet]
    if {$net eq "NULL" || ![string match "*_core_clk" [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 798 "eco_lockups: no core_clk leaf for [$latch getName]"
  }
  if {$best ne $old_clock} {
    $clk_term disconnect
    $clk_term connect $best
    dict set ::eco_hook_nets [$best getName] $best
    dict set ::eco_hook_nets [$old_clock getName] $old_clock
  }
  puts "eco: [$latch getName] to scan_out\[$chain\] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]), clocked from [$best getName]"
  lappend ::eco_hook_insts $latch
  lappend latches $latch
  incr moved
}
if {$moved == 0} {
  utl::error FLW 797 "eco_lockups: no chain output latch found"
}
puts "eco: moved $moved chain output latches beside their ports"

# All the latches on one leaf broke the clock slew limit (130 ps at TT on 14
# pins, run 08), so one buffer in their midst drives them from that leaf.
set xs {}
set ys {}
foreach latch $latches {
  lassign [$latch getLocation] lx ly
  lappend xs $lx
  lappend ys $ly
}
set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set leaf [[[lindex $latches 0] findITerm CLK] getNet]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$master eq "NULL"} {
  utl::error FLW 799 "eco_lockups: no BUFx4_ASAP7_75t_R"
}
set buffer [odb::dbInst_create $block $master scan_lockup_clkbuf]
set feed [odb::dbNet_create $block scan_lockup_clk]
$feed setSigType CLOCK
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $feed
foreach latch $latches {
  set clk_term [$latch findITerm CLK]
  set net [$clk_term getNet]
  dict set ::eco_hook_nets [$net getName] $net
  $clk_term disconnect
  $clk_term connect $feed
}
set spot [eco_free_spot $block $cx $cy [$master getWidth]]
if {$spot eq ""} {
  utl::error FLW 801 "eco_lockups: no free sites for scan_lockup_clkbuf"
}
lassign $spot bx by orient
$buffer setOrient $orient
$buffer setLocation $bx $by
$buffer setPlacementStatus PLACED
lappend ::eco_hook_insts $buffer
dict set ::eco_hook_nets [$feed getName] $feed
dict set ::eco_hook_nets [$leaf getName] $leaf
puts "eco: scan_lockup_clkbuf drives the $moved latches from [$leaf getName]"
