# ============================================================================
# stacks.tcl : bus registers stacked beside their pins
# ============================================================================

# Every register of a wide bus stage is placed on the row and site nearest the
# slice pin or port of its own bit, so that the stages of one bit stand in a line
# across the channel and the bus needs no horizontal tracks between stages.
# The registers are held FIRM through global placement, which then places the
# logic around them, and are released to PLACED after it (release.tcl), so
# that repair and detailed placement can still move them.

# The flow sources this hook inside a procedure, and the procedures below
# share these tables.
global taken site_width row_height row_ys segments halo fences slices channel_x

set block [ord::get_db_block]
set die   [$block getDieArea]

set channel_x [ord::microns_to_dbu $::env(TOP_CHANNEL_X)]
set halo      [ord::microns_to_dbu 0.54]

# ----------------------------------------------------------------------------
# Rows and occupied sites
# ----------------------------------------------------------------------------

set site_width 0
set row_height 0
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
  if {[$box xMin] % $site_width != 0} {
    utl::error FLW 771 "row [$row getName] is off the site grid"
  }
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

array set taken {}
proc mark_taken {x0 x1 y} {
  global taken site_width
  for {set site [expr {$x0 / $site_width}]} {$site < ($x1 + $site_width - 1) / $site_width} {incr site} {
    set taken($y,$site) 1
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    mark_taken [$box xMin] [$box xMax] $y
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Detailed placement keeps every cell out of the regions that it does not
# belong to, so a placed cell joins the region that it stands in, or leaves
# its own region when it stands outside it.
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

proc join_region {inst} {
  global fences
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set home NULL
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set home $group
      break
    }
  }
  set current [$inst getGroup]
  if {$current ne "NULL" && $current ne $home} {
    $current removeInst $inst
  }
  if {$home ne "NULL" && $current ne $home} {
    $home addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Placement on the nearest free sites
# ----------------------------------------------------------------------------

# The cost of a spot is its distance in x plus twice its distance in y, so a
# register rather shifts along its row than leaves it.
proc first_taken {y first sites} {
  global taken
  for {set site $first} {$site < $first + $sites} {incr site} {
    if {[info exists taken($y,$site)]} {
      return $site
    }
  }
  return -1
}

proc nearest_in_segment {y low high target sites} {
  global site_width
  set low_site  [expr {($low + $site_width - 1) / $site_width}]
  set high_site [expr {$high / $site_width - $sites}]
  if {$high_site < $low_site} {
    return {}
  }
  set start [expr {max($low_site, min($high_site, round(double($target) / $site_width)))}]

  # search east and west of the target, skipping past each taken site
  set east $start
  while {$east <= $high_site} {
    set blocked [first_taken $y $east $sites]
    if {$blocked < 0} {
      break
    }
    set east [expr {$blocked + 1}]
  }
  set west $start
  while {$west >= $low_site} {
    set blocked [first_taken $y $west $sites]
    if {$blocked < 0} {
      break
    }
    set west [expr {$blocked - $sites}]
  }

  set best {}
  foreach site [list $east $west] {
    if {$site < $low_site || $site > $high_site} {
      continue
    }
    set distance [expr {abs($site * $site_width - $target)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [expr {$site * $site_width}] $distance]
    }
  }
  return $best
}

proc place_register {inst target_x target_y area} {
  global segments row_ys row_height site_width
  lassign $area x0 y0 x1 y1
  set width [[$inst getMaster] getWidth]
  set sites [expr {($width + $site_width - 1) / $site_width}]

  # rows in order of distance from the target, both ways at once
  set offset [expr {[lindex $row_ys 0] % $row_height}]
  set centre [expr {round(double($target_y - $offset) / $row_height) * $row_height + $offset}]
  set best {}
  for {set step 0} {1} {incr step} {
    set row_distance [expr {max(0, ($step - 1) * $row_height)}]
    if {$best ne "" && 2 * $row_distance >= [lindex $best 3]} {
      break
    }
    set above [expr {$centre + $step * $row_height}]
    set below [expr {$centre - $step * $row_height}]
    if {$above + $row_height > $y1 && $below < $y0} {
      break
    }
    foreach y [lsort -unique [list $above $below]] {
      if {$y < $y0 || $y + $row_height > $y1 || ![dict exists $segments $y]} {
        continue
      }
      foreach segment [dict get $segments $y] {
        lassign $segment low high orient
        set spot [nearest_in_segment $y [expr {max($low, $x0)}] [expr {min($high, $x1)}] $target_x $sites]
        if {$spot eq ""} {
          continue
        }
        set cost [expr {[lindex $spot 1] + 2 * abs($y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 3]} {
          set best [list [lindex $spot 0] $y $orient $cost]
        }
      }
    }
  }
  if {$best eq ""} {
    return -1
  }

  lassign $best x y orient cost
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  mark_taken $x [expr {$x + $sites * $site_width}] $y
  join_region $inst
  return [expr {$cost - 2 * abs($y - $target_y)}]
}

# ----------------------------------------------------------------------------
# Registers by bus stage
# ----------------------------------------------------------------------------

# A FIFO entry holds block bits 276:0 and 283:280, the reserved bits left
# out, and then the slice index, which joins the slot bits.
proc fifo_bit {index} {
  if {$index < 277} {
    return $index
  } elseif {$index < 281} {
    return [expr {$index + 3}]
  }
  return 276
}

# Each stage maps to a list of {bus bit instance} entries. Registers keep
# their RTL name, with escaped brackets and a cell type suffix. FIFO entry
# names carry the entry ahead of the bit.
set stages [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {\$_[A-Z0-9_]+$} $name]} {
    continue
  }
  if {[regexp {^u_ingress([01])\.entries\[([01])\]\[([0-9]+)\]} $name -> stream entry bit]} {
    dict lappend stages [list ingress [expr {$entry + 1}]] [list ing${stream}_flit $bit $inst]
  } elseif {[regexp {^u_ingress([01])\.head_(data|slot)\[([0-9]+)\]} $name -> stream field bit]} {
    dict lappend stages [list band $stream head] [list flit_in_$field $bit $inst]
  } elseif {[regexp {^u_ingress([01])\.flit_(data|slot)\[([0-9]+)\]} $name -> stream field bit]} {
    dict lappend stages [list band $stream dispatch] [list flit_in_$field $bit $inst]
  } elseif {[regexp {^u_egress\.u_fifo\.entries\[([0-9]+)\]\[([0-9]+)\]} $name -> entry index]} {
    dict lappend stages [list egress [expr {$entry + 1}]] [list egr_block [fifo_bit $index] $inst]
  } elseif {[regexp {^u_egress\.u_output\.[a-z_]*block\[([0-9]+)\]} $name -> bit]} {
    dict lappend stages [list egress 0] [list egr_block $bit $inst]
  }
}

# ----------------------------------------------------------------------------
# Pin positions
# ----------------------------------------------------------------------------

set slices [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice([0-5])$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}

proc pin_centre {slice name} {
  set iterm [$slice findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 772 "[$slice getName] has no pin $name"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Head and dispatch registers beside the band
# ----------------------------------------------------------------------------

# Each stream's head and dispatch registers stand in the west margin level
# with the chain pins of the row's first slice, the dispatch register nearest
# the slice, so that the dispatch wires cross the margin straight. The skid
# entries stay spread along the row's half of the edge (below), and only one
# wire a bit converges from them on the band, because the skid's read
# multiplexer stands beside the entries and not beside the head register.
set report {}
set placed {}
set failed 0
set flop_pitch [ord::microns_to_dbu 1.40]
set west_x1 [expr {[$die xMin] + $channel_x - $halo}]
set west    [list [$die xMin] [$die yMin] $west_x1 [$die yMax]]

dict for {key members} $stages {
  lassign $key kind stream part
  if {$kind ne "band"} {
    continue
  }
  set slice [dict get $slices [expr {3 * $stream}]]
  set column [expr {$part eq "dispatch" ? 1 : 3}]
  set shift 0
  foreach member [lsort -integer -index 1 $members] {
    lassign $member bus bit inst
    lassign [pin_centre $slice "${bus}\[$bit\]"] pin_x pin_y
    set x [expr {$west_x1 - $column * $flop_pitch}]
    set moved [place_register $inst $x [expr {$pin_y - $row_height / 2}] $west]
    if {$moved < 0} {
      incr failed
    } else {
      incr shift $moved
      lappend placed [list $inst $west 1 [expr {$part eq "dispatch" ? 1 : 0}]]
    }
  }
  lappend report [list $key [llength $members] [expr {$shift / max(1, [llength $members])}]]
}

# ----------------------------------------------------------------------------
# Egress
# ----------------------------------------------------------------------------

# The output register and the seven FIFO entries of a bit stand in two rows
# of the east margin beside its egress pin, four registers a row, the output
# register nearest the pin. Both rows' chain wires of the bit come down the
# margin to them, and the gates of the row merge, the entry enables and the
# read multiplexer follow them below.
set east   [[[dict get $slices 2] getBBox] xMax]
set x0     [expr {$east + $halo}]
set x1     [expr {[$die xMax] - $halo}]
set margin [list $x0 [$die yMin] $x1 [$die yMax]]

set shifts [dict create]
dict for {key members} $stages {
  lassign $key kind part
  if {$kind ne "egress"} {
    continue
  }
  foreach member $members {
    lassign $member bus bit inst
    set bterm [$block findBTerm "${bus}\[$bit\]"]
    if {$bterm eq "NULL"} {
      utl::error FLW 774 "no port ${bus}\[$bit\] for [$inst getName]"
    }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set x [expr {$x1 - ($part % 4 + 1) * $flop_pitch}]
    set y [expr {$pin_y + ($part / 4) * $row_height - $row_height / 2}]
    set moved [place_register $inst $x $y $margin]
    if {$moved < 0} {
      incr failed
    } else {
      dict incr shifts $key $moved
      lappend placed [list $inst $margin 0]
    }
  }
  lappend report [list $key [llength $members] [expr {[dict get $shifts $key] / max(1, [llength $members])}]]
}

# ----------------------------------------------------------------------------
# Ingress
# ----------------------------------------------------------------------------

# A bit's two skid entries stand in one row at the outer side of the west
# margin beside the bit's pin.
dict for {key members} $stages {
  lassign $key kind part
  if {$kind ne "ingress"} {
    continue
  }
  set shift 0
  foreach member $members {
    lassign $member bus bit inst
    set bterm [$block findBTerm "${bus}\[$bit\]"]
    if {$bterm eq "NULL"} {
      utl::error FLW 775 "no port ${bus}\[$bit\] for [$inst getName]"
    }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set x [expr {[$die xMin] + $halo + ($part - 1) * $flop_pitch}]
    set moved [place_register $inst $x [expr {$pin_y - $row_height / 2}] $west]
    if {$moved < 0} {
      incr failed
    } else {
      incr shift $moved
      lappend placed [list $inst $west 1]
    }
  }
  lappend report [list $key [llength $members] [expr {$shift / max(1, [llength $members])}]]
}

# ----------------------------------------------------------------------------
# Test controls at their ports
# ----------------------------------------------------------------------------

# test_mode reaches the slices through a pair of inverters that also drive
# the top's own test logic. Global placement set them beside the control
# units, 120 um from the port, and the slices then missed the quarter period
# that they allow by up to 360 ps. Inverters and buffers within three levels
# of these ports stand above the port in the middle channel, where the port's
# M7 wire arrives and the slices' test pins face.
set south_box [[dict get $slices 0] getBBox]
set north_box [[dict get $slices 3] getBBox]
set middle_y0 [expr {[$south_box yMax] + $halo}]
set middle_y1 [expr {[$north_box yMin] - $halo}]
foreach port_name {test_mode scan_en} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box  [$bterm getBBox]
  set port_x [expr {max([$box xMin], [$die xMin] + $halo)}]
  set port_y [expr {($middle_y0 + $middle_y1) / 2}]
  set reach  [ord::microns_to_dbu 12.0]
  set area   [list [expr {$port_x - $reach}] $middle_y0 [expr {$port_x + $reach}] $middle_y1]
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]] || [$inst isFixed]} {
          continue
        }
        if {[place_register $inst $port_x $port_y $area] < 0} {
          incr failed
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
}

# ----------------------------------------------------------------------------
# Logic of each bit beside its register
# ----------------------------------------------------------------------------

# The gate that drives a stacked register's D stands on the nearest free
# sites beside it, and so do the gates on the output of an ingress register.
# Left to global placement, these cells were pushed out of the full stack
# rows by tens of microns and their nets took the channels' horizontal
# tracks. Every driver is placed ahead of any load. The read multiplexer of
# the skid entries stands beside them rather than beside the head register,
# so that one wire a bit, not two, runs from the west edge to the head
# register. The egress registers
# take no loads, since the gates on a FIFO entry's output form the read
# multiplexer of all seven entries.
proc small_net_cells {iterm direction} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 6 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set cells {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst]} {
      continue
    }
    if {($direction eq "driver") != [$other isOutputSignal]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$inst isFixed] &&
                ![regexp {\$_[A-Z0-9_]+$} [$inst getName]]}]
}

set companions 0
foreach pass {driver load} {
  foreach entry $placed {
    lassign $entry inst area loads driver
    set box [$inst getBBox]
    set cells {}
    if {$pass eq "driver"} {
      set data [$inst findITerm D]
      if {$data ne "NULL" && $driver ne "0"} {
        lappend cells {*}[small_net_cells $data driver]
      }
    } elseif {$loads} {
      foreach output {QN Q} {
        set iterm [$inst findITerm $output]
        if {$iterm ne "NULL"} {
          lappend cells {*}[small_net_cells $iterm load]
        }
      }
    }
    foreach cell $cells {
      if {[is_logic $cell] && [place_register $cell [$box xMax] [$box yMin] $area] >= 0} {
        incr companions
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach entry [lsort -index 0 $report] {
  lassign $entry key count shift
  puts [format "stacks: %-22s %4d registers, mean shift along the row %6.3f um" \
    $key $count [ord::dbu_to_microns $shift]]
}
puts "stacks: $companions gates beside their registers"
if {$failed > 0} {
  utl::error FLW 773 "$failed stacked registers found no free site"
}
