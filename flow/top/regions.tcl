# ============================================================================
# regions.tcl : top units fenced into their channels
# ============================================================================

# The top has no placement area of its own. Each unit is fenced into the
# channels beside the pins and slices that it serves, found by the instance
# names of the units and the logic that feeds their registers. Port and
# repair buffers belong to no unit and stand wherever their nets need them.

set block [ord::get_db_block]
set die   [$block getDieArea]

set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set cx $::env(TOP_CHANNEL_X)
set cy $::env(TOP_CHANNEL_Y)

set slice  [[ord::get_db] findMaster ars_slice]
set height [ord::dbu_to_microns [$slice getHeight]]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

set width  [ord::dbu_to_microns [$slice getWidth]]

set middle_y0 [expr {$cy + $height}]
# The north row stands half an M4 pitch lower (slices.tcl).
set m4_pitch  [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set middle_y1 [expr {$middle_y0 + $cy - $m4_pitch / 2.0}]

# Each region is a list of boxes {x0 y0 x1 y1} in microns.
set regions [dict create]

# The ingress units, the stream registers, the merge points and the egress
# FIFO have no fence. Their bus registers are stacked beside their pins
# before global placement (stacks.tcl), and a fence around them would keep
# out the repair buffers of the very buses that run through the margins.

# The configuration slave, TAP, BIST controller, clock divider and reset
# synchronizers stand in the middle of the middle channel, above their pins
# under u_slice1, so that the slices' configuration answers converge on them
# from both sides. In the south margin they stood in ingress stream 0's path,
# and the margin overflowed there (run 06). The middle channel carries no
# egress now, and the slices' configuration and BIST pins face it.
set centre_x [expr {$die_width / 2.0}]
dict set regions control units {u_axi u_tap u_mbist_ctrl u_clk_div u_reset_sync}
dict set regions control boxes [list \
  [list [expr {$centre_x - 57.0}] $middle_y0 [expr {$centre_x + 57.0}] $middle_y1]]

# The configuration registers of each slice stay free, so that they stand
# beside the slice's own pins and only the shared request bits and the read
# data cross the channels.
set free_patterns {u_axi.slice_cfg_* u_axi.rdata_return* u_axi.ack_return* u_axi.error_return*}

# ----------------------------------------------------------------------------
# Members by name
# ----------------------------------------------------------------------------

# Synthesis keeps the unit's name on its registers only, so the names place
# the registers and their logic follows them below.
proc region_of_name {name regions free_patterns} {
  foreach pattern $free_patterns {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  dict for {region_name spec} $regions {
    foreach unit [dict get $spec units] {
      if {[string match "${unit}.*" $name] || $name eq $unit} {
        return $region_name
      }
    }
  }
  return ""
}

proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isFiller]}]
}

set home [dict create]
foreach inst [$block getInsts] {
  if {![is_cell $inst]} {
    continue
  }
  set region_name [region_of_name [$inst getName] $regions $free_patterns]
  if {$region_name ne ""} {
    dict set home [$inst getName] $region_name
  }
}

# ----------------------------------------------------------------------------
# Logic cones
# ----------------------------------------------------------------------------

# A cell without a home takes the region of the cells that it drives, where
# those agree on one region. Logic after a fenced register stays free, so
# that it can follow the unfenced registers that it feeds.
proc neighbour_regions {inst home direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {$name ne [$inst getName] && [dict exists $home $name]} {
        lappend found [dict get $home $name]
      }
    }
  }
  return [lsort -unique $found]
}

set free {}
foreach inst [$block getInsts] {
  if {[is_cell $inst] && ![dict exists $home [$inst getName]]} {
    lappend free $inst
  }
}
for {set round 0} {$round < 30} {incr round} {
  set left {}
  set moved 0
  foreach inst $free {
    set found [neighbour_regions $inst $home out]
    if {[llength $found] == 1} {
      dict set home [$inst getName] [lindex $found 0]
      incr moved
    } else {
      lappend left $inst
    }
  }
  set free $left
  if {$moved == 0} {
    break
  }
}
puts "regions: [llength $free] cells left free after $round rounds"

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# The regions are inclusive: their members stay inside, and free logic and
# the buffers of later repair may stand there too. Repair and detailed
# placement treat them as fences all the same, so detours.tcl enrols the free
# cells that stand in a region before each legalization.
dict for {region_name spec} $regions {
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box [dict get $spec boxes] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  dict set spec group [odb::dbGroup_create $region $region_name]
  dict set spec area $area
  dict set regions $region_name $spec
}

set members   [dict create]
set cell_area [dict create]
dict for {name region_name} $home {
  set inst [$block findInst $name]
  [dict get $regions $region_name group] addInst $inst
  set master [$inst getMaster]
  dict incr members $region_name
  if {![dict exists $cell_area $region_name]} {
    dict set cell_area $region_name 0.0
  }
  dict set cell_area $region_name [expr {[dict get $cell_area $region_name] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

dict for {region_name spec} $regions {
  if {![dict exists $members $region_name]} {
    utl::warn FLW 751 "region $region_name has no cells"
    continue
  }
  set area [dict get $spec area]
  puts [format "region %-9s %6d cells %8.1f um2 in %8.1f um2 (%.0f%%)" $region_name \
    [dict get $members $region_name] [dict get $cell_area $region_name] $area \
    [expr {100.0 * [dict get $cell_area $region_name] / $area}]]
}
