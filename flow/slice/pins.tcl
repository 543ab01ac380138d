# ============================================================================
# pins.tcl : slice bus pins in bit order, control on north edge
# ============================================================================

# The ingress bus stands on the south edge, which faces the top's margin
# channel. The egress chain enters on the west edge and leaves on the east
# edge, and bit i of chain_in and chain_out stand at the same height, so that
# the top joins neighbouring slices of a row by straight wires across the
# channel between them. Every bus is spread evenly in bit order, one pin per
# track slot. The north row of slices is mirrored about the x axis, which
# keeps every pin's x and the order along each edge.
#
# Configuration, BIST, scan, clock and reset pins stand on the north edge,
# which faces the top's middle channel, where the placer orders them. The
# macro columns cover the west and east edges up to 70.3 um, so the side pins
# start above them.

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

set ingress   [concat in_valid [bus_bits in_slot 5] [bus_bits in_data 280] in_credit]
set chain_in  [concat chain_in_valid [bus_bits chain_in_block 288]]
set chain_out [concat chain_out_valid [bus_bits chain_out_block 288]]
set grant     {out_request out_grant}

set ordered [concat $ingress $chain_in $chain_out $grant]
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
  if {$edge in {south north}} {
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
        } elseif {$edge eq "north" && [$box yMax] >= [$die yMax] - $reach} {
          lappend straps [list [$box xMin] [$box xMax]]
        } elseif {$edge eq "east" && [$box xMax] >= [$die xMax] - $reach} {
          lappend straps [list [$box yMin] [$box yMax]]
        } elseif {$edge eq "west" && [$box xMin] <= [$die xMin] + $reach} {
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
    } elseif {$edge eq "north"} {
      set edge_y [expr {[ord::dbu_to_microns [$die yMax]] - 0.042}]
      place_pin -pin_name $pin -layer $layer_name -location [list $position $edge_y] \
        -pin_size {0.024 0.084}
    } elseif {$edge eq "east"} {
      set edge_x [expr {[ord::dbu_to_microns [$die xMax]] - 0.042}]
      place_pin -pin_name $pin -layer $layer_name -location [list $edge_x $position] \
        -pin_size {0.084 0.024}
    } else {
      set edge_x [expr {[ord::dbu_to_microns [$die xMin]] + 0.042}]
      place_pin -pin_name $pin -layer $layer_name -location [list $edge_x $position] \
        -pin_size {0.084 0.024}
    }
    incr index
  }
}

# Request and grant stand at the north end of the east edge, nearest the
# middle channel, which brings them from the arbiter in the east margin.
set chain_y1 [expr {$side_y1 - 4.0}]

spread_pins $ingress   M5 south $south_x0 $south_x1
spread_pins $chain_in  M4 west  $side_y0 $chain_y1
spread_pins $chain_out M4 east  $side_y0 $chain_y1
set_io_pin_constraint -pin_names $grant -region right:[format "%.3f-%.3f" $chain_y1 $side_y1]

# Every other pin stands on the north edge: scan at the west end, nearest
# the channel that brings the top's scan ports, then the test, reset and
# clock pins, BIST and the configuration bus. The supply straps on M5 reach
# this edge, so the pins share its free tracks like the buses.
set north {}
foreach pattern {scan_in* scan_out* scan_en test_mode rst_n core_clk bist_* cfg_*} {
  foreach name [lsort -dictionary $others] {
    if {[string match $pattern $name] && [lsearch -exact $north $name] < 0} {
      lappend north $name
    }
  }
}
if {[llength $north] != [llength $others]} {
  utl::error FLW 763 "pins without an edge: [lsearch -all -inline -not -regexp $others [join $north |]]"
}
spread_pins $north M5 north $south_x0 $south_x1

puts [format "pins: %d ingress on the south edge, %d chain on the west and east edges, %d on the north edge" \
  [llength $ingress] [expr {[llength $chain_in] + [llength $chain_out] + [llength $grant]}] [llength $north]]
