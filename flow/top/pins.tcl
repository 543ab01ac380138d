# ============================================================================
# pins.tcl : top pins by interface and die edge
# ============================================================================

# Ingress enters on the west edge, stream 0 beside the south row of slices and
# stream 1 beside the north row, and egress leaves on the east edge. The
# configuration, TAP, clock, reset and test pins stand on the south edge, and
# so does every scan port.

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set centre_y   [expr {$die_height / 2.0}]

set slice       [[ord::get_db] findMaster ars_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set channel_x   $::env(TOP_CHANNEL_X)
set channel_y   $::env(TOP_CHANNEL_Y)

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# ----------------------------------------------------------------------------
# West: ingress
# ----------------------------------------------------------------------------

# Each stream's pins stand in bit order, stream 0 from the south end of the
# edge up and stream 1 from the north end down, so that every bit's skid
# entries stack beside its pin and their wires turn into the margin as
# nested wires, bit 0 innermost.
set ingress_span [expr {$centre_y - 3.0}]
proc spread_west {pins from to} {
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer M4]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set low    [ord::microns_to_dbu [expr {min($from, $to)}]]
  set high   [ord::microns_to_dbu [expr {max($from, $to)}]]
  set slots  {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend slots $track
    }
  }
  if {$from > $to} {
    set slots [lreverse $slots]
  }
  set share [expr {double([llength $slots]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set track [lindex $slots [expr {int(($index + 0.5) * $share)}]]
    place_pin -pin_name $pin -layer M4 -location [list 0.042 [ord::dbu_to_microns $track]] \
      -pin_size {0.084 0.024}
    incr index
  }
}

foreach stream {0 1} {
  set pins [list ing${stream}_valid ing${stream}_ready]
  for {set bit 0} {$bit < 304} {incr bit} {
    lappend pins "ing${stream}_flit\[$bit\]"
  }
  if {$stream == 0} {
    spread_west $pins 1.0 $ingress_span
  } else {
    spread_west $pins [expr {$die_height - 1.0}] [expr {$die_height - $ingress_span}]
  }
}

# ----------------------------------------------------------------------------
# East: egress
# ----------------------------------------------------------------------------

# The egress bus stands along the whole east edge, with valid and ready at
# its middle, so that each bit's FIFO entries and output register stack
# beside its pin and the enable tree of egr_ready spreads from the centre.
# Both rows' chains end at the east margin's middle third, bit 0 farthest from
# the middle channel in each row, as the north row is mirrored. Bits 0 to 143
# stand in the south half in bit order, and bits 287 down to 144 in the north
# half, so that each bit's pin follows its pin of the north chain as the south
# half's follow the south chain. In bit order along the whole edge (run 07) the
# north half's bits ran against their north chain pins: counted from the pins'
# heights, the wires of 343 bits then crossed the margin 20 um above the
# middle, against 268 in this order, where the margin has about 520 vertical
# tracks.
set egress {}
for {set bit 0} {$bit < 144} {incr bit} {
  lappend egress "egr_block\[$bit\]"
}
lappend egress egr_valid egr_ready
for {set bit 287} {$bit >= 144} {incr bit -1} {
  lappend egress "egr_block\[$bit\]"
}
set layer  [[ord::get_db_tech] findLayer M4]
set tracks [[$block findTrackGrid $layer] getGridY]
set low    [ord::microns_to_dbu 1.0]
set high   [ord::microns_to_dbu [expr {$die_height - 1.0}]]
set slots  {}
foreach track $tracks {
  if {$track >= $low && $track <= $high} {
    lappend slots $track
  }
}
set share  [expr {double([llength $slots]) / [llength $egress]}]
set edge_x [expr {$die_width - 0.042}]
set index  0
foreach pin $egress {
  set track [lindex $slots [expr {int(($index + 0.5) * $share)}]]
  place_pin -pin_name $pin -layer M4 -location [list $edge_x [ord::dbu_to_microns $track]] \
    -pin_size {0.084 0.024}
  incr index
}

# ----------------------------------------------------------------------------
# South: clock, resets, configuration and TAP
# ----------------------------------------------------------------------------

# These pins stand on M5 and M7 at the foot of the channel between columns 1
# and 2, whose control units they serve, so that their wires rise straight up
# the channel on vertical layers. Under the east end of u_slice1 (run 07) they
# rose over the slice to the middle channel; with the control units moved
# into the channel, their wires ran along the south margin instead and
# crowded ingress stream 0's bus there.
set control_x0 [expr {2.0 * ($channel_x + $slice_width) + 0.6}]
set control_x1 [expr {$control_x0 + $channel_x - 1.2}]
set centre_x   [expr {$die_width / 2.0}]

set control_pins [ports {core_clk rst_n cfg_rst_n tck tms tdi tdo tdo_en trst_n scan_en test_mode cfg_phase s_axi_*}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend control_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Supply straps on M7 take their tracks and one on either side.
proc free_m7_tracks {from to} {
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer M7]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set low    [ord::microns_to_dbu $from]
  set high   [ord::microns_to_dbu $to]

  set keep_out [expr {[$layer getPitch] + [$layer getWidth] / 2}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set slots {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set free 1
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$track > $strap_low - $keep_out && $track < $strap_high + $keep_out} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $track
    }
  }
  return $slots
}

# Free tracks of a vertical layer between two x, clear of supply shapes on
# the layer and of the rail via stacks under the M7 straps.
proc free_tracks {layer_name from to} {
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set m7     [[ord::get_db_tech] findLayer M7]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set low    [ord::microns_to_dbu $from]
  set high   [ord::microns_to_dbu $to]
  set keep_out [expr {[$layer getPitch] + [$layer getWidth] / 2}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && ([$box getTechLayer] eq $layer || [$box getTechLayer] eq $m7)} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set slots {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set free 1
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$track > $strap_low - $keep_out && $track < $strap_high + $keep_out} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $track
    }
  }
  return $slots
}

proc place_south {pin layer_name track} {
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
  place_pin -pin_name $pin -layer $layer_name -location [list [ord::dbu_to_microns $track] $width] \
    -pin_size [list $width [expr {2.0 * $width}]]
}

proc place_south_m7 {pin track} {
  place_south $pin M7 $track
}

# Every other free track of M7 and every free track of M5, whose wires leave
# straight up, the pins shared between the two layers in proportion and in
# order along the edge.
proc spread_south {pins from to} {
  set slots {}
  foreach layer_name {M7 M5} {
    set index 0
    foreach track [free_tracks $layer_name $from $to] {
      if {$layer_name eq "M5" || $index % 2 == 0} {
        lappend slots [list $track $layer_name]
      }
      incr index
    }
  }
  if {[llength $slots] < [llength $pins]} {
    utl::error FLW 764 "south edge has [llength $slots] pin slots for [llength $pins] pins"
  }
  set slots [lsort -integer -index 0 $slots]
  set share [expr {double([llength $slots]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int(($index + 0.5) * $share)}]] track layer_name
    place_south $pin $layer_name $track
    incr index
  }
  puts "pins: [llength $pins] control pins on [llength $slots] slots of M5 and M7"
}

spread_south [lsort -dictionary $control_pins] $control_x0 $control_x1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The first ports belong to the top's own chains, which stand with the
# control pins, and each slice owns the next of each direction in slice
# order.
set top_chains   $::env(SCAN_CHAINS)
set slice_chains 0
foreach mterm [$slice getMTerms] {
  if {[string match {scan_in\[*} [$mterm getName]]} {
    incr slice_chains
  }
}

# Each slice scan port stands on M7 straight below the slice's own scan pin on
# the middle channel, and the port of the north-row slice of the column on the
# next free track but one, so that no wire needs the south margin's horizontal
# tracks.
set slices_by_index [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice([0-5])$} [$inst getName] -> index]} {
    dict set slices_by_index $index $inst
  }
}
set pitch [[[ord::get_db_tech] findLayer M7] getPitch]
set taken [dict create]
set free_track [dict create]
foreach track [free_m7_tracks 0.0 $die_width] {
  set x [ord::dbu_to_microns $track]
  if {$x < $control_x0 - 1.0 || $x > $control_x1 + 1.0} {
    dict set free_track $track 1
  }
}
foreach index {0 1 2 3 4 5} {
  set inst [dict get $slices_by_index $index]
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set port [expr {$top_chains + $index * $slice_chains + $chain}]
    foreach direction {in out} {
      set box  [[$inst findITerm "scan_${direction}\[$chain\]"] getBBox]
      set x    [expr {([$box xMin] + [$box xMax]) / 2}]
      set best {}
      foreach track [dict keys $free_track] {
        if {[dict exists $taken $track]} {
          continue
        }
        if {$best eq "" || abs($track - $x) < abs($best - $x)} {
          set best $track
        }
      }
      place_south_m7 "scan_${direction}\[$port\]" $best
      foreach neighbour [list [expr {$best - $pitch}] $best [expr {$best + $pitch}]] {
        dict set taken $neighbour 1
      }
    }
  }
}
