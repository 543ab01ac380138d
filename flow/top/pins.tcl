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

# The egress bus stands in bit order over the middle 200 um of the east edge,
# so that each bit's FIFO entries and output register stack beside its pin
# near the ends of both rows' chains, which leave the slices beside the
# middle channel. Every bit's two chain wires lie on either side of the
# middle, so about 290 of them cross it in the east margin; the bus leaves
# the middle 12 um to them and to the arbiter, with only valid and ready
# there, from which the enable tree of egr_ready spreads.
set egress {}
for {set bit 0} {$bit < 288} {incr bit} {
  lappend egress "egr_block\[$bit\]"
}

set layer  [[ord::get_db_tech] findLayer M4]
set tracks [[$block findTrackGrid $layer] getGridY]
set slots  {}
foreach track $tracks {
  set offset [expr {abs([ord::dbu_to_microns $track] - $centre_y)}]
  if {$offset >= 6.0 && $offset <= 100.0} {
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
foreach {pin offset} {egr_valid -1.0 egr_ready 1.0} {
  set target [ord::microns_to_dbu [expr {$centre_y + $offset}]]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  place_pin -pin_name $pin -layer M4 -location [list $edge_x [ord::dbu_to_microns $best]] \
    -pin_size {0.084 0.024}
}

# ----------------------------------------------------------------------------
# South: clock, resets, configuration and TAP
# ----------------------------------------------------------------------------

# These pins stand on M7 under the east end of u_slice1, below the control
# units in the middle of the middle channel, so that their wires rise
# straight over the slice. On M5 they ran along the south margin to the
# channel between columns and crowded ingress stream 0's bus there. core_clk
# is among them, near the middle of the edge, so that the top's tree and the
# slices' clock pins are fed from the middle of the die.
set control_x1 [expr {2.0 * ($channel_x + $slice_width) - 3.0}]
set control_x0 [expr {$control_x1 - 62.0}]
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

proc place_south_m7 {pin track} {
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M7] getWidth]]
  place_pin -pin_name $pin -layer M7 -location [list [ord::dbu_to_microns $track] $width] \
    -pin_size [list $width [expr {2.0 * $width}]]
}

proc spread_south_m7 {pins from to} {
  set slots [free_m7_tracks $from $to]
  if {[llength $slots] < 2 * [llength $pins]} {
    utl::error FLW 764 "south edge has [llength $slots] M7 tracks for [llength $pins] pins"
  }
  set share [expr {double([llength $slots]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    place_south_m7 $pin [lindex $slots [expr {int(($index + 0.5) * $share)}]]
    incr index
  }
}

spread_south_m7 [lsort -dictionary $control_pins] $control_x0 $control_x1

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
