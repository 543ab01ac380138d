# ============================================================================
# pins.tcl : slice bus pins in bit order, control on west edge
# ============================================================================

# The ingress bus stands on the south edge, which faces the top's margin
# channel, and the egress bus on the east edge, which faces a channel between
# columns. Both are spread evenly in bit order, one pin per track slot, so that
# the top can stack the registers of every bus stage under the pin of their
# bit. The north row of slices is mirrored about the x axis, which keeps every
# pin's x and the order along each edge.
#
# Configuration, BIST, scan, clock and reset pins stand on the west edge,
# where the placer orders them. The macro columns cover the west and east
# edges up to 70.3 um, so the side pins start above them.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

set side_y0 72.0
set side_y1 [expr {$height - 1.0}]
set south_x0 1.0
set south_x1 [expr {$width - 1.0}]

# ----------------------------------------------------------------------------
# Pins by bus
# ----------------------------------------------------------------------------

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

set ingress [concat in_valid [bus_bits in_slot 5] [bus_bits in_data 280] in_credit]
set egress  [concat out_valid [bus_bits out_block 288] out_credit]

set ordered [concat $ingress $egress]
set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $ordered [$bterm getName]] < 0} {
    lappend others [$bterm getName]
  }
}

# ----------------------------------------------------------------------------
# Even spread on the routing tracks
# ----------------------------------------------------------------------------

# Each pin takes the track nearest the centre of its equal share of the span.
proc spread_pins {pins layer_name edge from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set die   [$block getDieArea]
  if {$edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  # Supply straps on the same layer that reach the core edge take their
  # tracks and one track on either side, so that every pin can enter straight.
  set keep_out [expr {[$layer getPitch] + [$layer getWidth] / 2}]
  set reach    [ord::microns_to_dbu 1.0]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$edge eq "south" && [$box yMin] <= [$die yMin] + $reach} {
          lappend straps [list [$box xMin] [$box xMax]]
        } elseif {$edge eq "east" && [$box xMax] >= [$die xMax] - $reach} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set low  [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]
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

  set count [llength $pins]
  if {[llength $slots] < 2 * $count} {
    utl::error FLW 761 "$edge edge has [llength $slots] tracks for $count pins"
  }
  set share [expr {double([llength $slots]) / $count}]
  set index 0
  foreach pin $pins {
    set track [lindex $slots [expr {int(($index + 0.5) * $share)}]]
    set position [ord::dbu_to_microns $track]
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer $layer_name -location [list $position 0.042] \
        -pin_size {0.024 0.084}
    } else {
      set edge_x [expr {[ord::dbu_to_microns [$die xMax]] - 0.042}]
      place_pin -pin_name $pin -layer $layer_name -location [list $edge_x $position] \
        -pin_size {0.084 0.024}
    }
    incr index
  }
}

spread_pins $ingress M5 south $south_x0 $south_x1
spread_pins $egress  M4 east  $side_y0 $side_y1

# scan_en and test_mode reach deep trees inside the slice, so they stand at
# the end of the west edge nearest the top's middle channel, where the top
# brings them in from the west die edge.
set test_pins {scan_en test_mode}
set test_y0   [expr {$side_y1 - 8.0}]
set others    [lsearch -all -inline -not -regexp $others {^(scan_en|test_mode)$}]

set_io_pin_constraint -pin_names $test_pins -region left:[format "%.3f-%.3f" $test_y0 $side_y1]
set_io_pin_constraint -pin_names $others -region left:[format "%.3f-%.3f" $side_y0 $test_y0]

puts [format "pins: %d ingress on the south edge, %d egress on the east edge, %d on the west edge" \
  [llength $ingress] [llength $egress] [expr {[llength $others] + [llength $test_pins]}]]
