# ============================================================================
# pins.tcl : slice chain band, exchange pairs and control pins
# ============================================================================

# Both row chains enter on the west edge and leave on the east edge, in one
# band next to the north edge, which faces the top's middle channel in both
# rows. Bit i of each input bus stands at the same height as bit i of its
# output bus, so that the top joins neighbouring slices of a row by straight
# wires across the channel between them. The north row of slices is mirrored
# about the x axis, which keeps every pin's x and the order along each edge.
#
# The exchange pins stand on the north edge, each cross_out bit on the track
# beside the cross_in bit of the same index. The slice across the middle
# channel has the same x positions, so each hop is straight but for a jog of
# one track. Configuration, BIST, scan, clock, reset and credit pins share
# the north edge on another layer.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# The macro columns cover the west and east edges up to 70.3 um.
set band_y1  [expr {$height - 4.0}]
set band_y0  [expr {$band_y1 - 64.0}]
set grant_y1 [expr {$height - 1.0}]
set north_x0 1.0
set north_x1 [expr {$width - 1.0}]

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

# Bit 2 of each destination bus has no output on the east edge, so its
# place there is left empty.
set flit_in [concat [bus_bits flit_in_row 3] [bus_bits flit_in_cross 3] \
  [bus_bits flit_in_slot 5] [bus_bits flit_in_data 280]]
set flit_out [concat [bus_bits flit_out_row 2] {{}} [bus_bits flit_out_cross 2] {{}} \
  [bus_bits flit_out_slot 5] [bus_bits flit_out_data 280]]

set chain_in  [concat chain_in_valid [bus_bits chain_in_block 288]]
set chain_out [concat chain_out_valid [bus_bits chain_out_block 288]]
set grant     {out_request out_grant}

set exchange [list [list cross_out_valid cross_in_valid]]
foreach out [concat [bus_bits cross_out_slot 5] [bus_bits cross_out_data 280]] {
  lappend exchange [list $out [string map {cross_out cross_in} $out]]
}

set ordered [concat $flit_in $flit_out $chain_in $chain_out $grant {*}$exchange]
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

# Each entry is a list of pins that take adjacent tracks, or an empty list
# that keeps its place free. The entries take the sites nearest the centres
# of their equal shares of the span, and the sites' first tracks come back
# in microns.
proc spread_pins {entries layer_name edge from to} {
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
  # Next to a wide strap, M4 to M6 need 72 nm of space, which a pitch of M6
  # does not always leave.
  set depth 0.084
  set reach [ord::microns_to_dbu 1.0]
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
          set span [list [$box xMin] [$box xMax]]
        } elseif {$edge eq "north" && [$box yMax] >= [$die yMax] - $reach} {
          set span [list [$box xMin] [$box xMax]]
        } elseif {$edge eq "east" && [$box xMax] >= [$die xMax] - $reach} {
          set span [list [$box yMin] [$box yMax]]
        } elseif {$edge eq "west" && [$box xMin] <= [$die xMin] + $reach} {
          set span [list [$box yMin] [$box yMax]]
        } else {
          continue
        }
        set spacing [$layer getSpacing [expr {min([$box dx], [$box dy])}] [ord::microns_to_dbu $depth]]
        set keep_out [expr {max([$layer getPitch], $spacing) + [$layer getWidth] / 2}]
        lappend straps [list [lindex $span 0] [lindex $span 1] $keep_out]
      }
    }
  }

  set size 1
  foreach entry $entries {
    set size [expr {max($size, [llength $entry])}]
  }

  # A site is a run of free tracks, one for each pin of the largest entry.
  set low  [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]
  set sites {}
  set run {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      set run {}
      continue
    }
    set free 1
    foreach strap $straps {
      lassign $strap strap_low strap_high keep_out
      if {$track > $strap_low - $keep_out && $track < $strap_high + $keep_out} {
        set free 0
        break
      }
    }
    if {!$free} {
      set run {}
      continue
    }
    lappend run $track
    if {[llength $run] == $size} {
      lappend sites $run
      set run {}
    }
  }

  set count [llength $entries]
  if {[llength $sites] < 2 * $count} {
    utl::error FLW 761 "$edge edge has [llength $sites] sites of $size $layer_name tracks for $count entries"
  }

  set thickness [ord::dbu_to_microns [$layer getWidth]]
  set share [expr {double([llength $sites]) / $count}]
  set index 0
  set placed {}
  foreach entry $entries {
    set site [lindex $sites [expr {int(($index + 0.5) * $share)}]]
    foreach pin $entry track $site {
      if {$pin eq ""} {
        continue
      }
      set position [ord::dbu_to_microns $track]
      if {$edge eq "south"} {
        set location [list $position [expr {$depth / 2}]]
      } elseif {$edge eq "north"} {
        set location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]]
      } elseif {$edge eq "east"} {
        set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $position]
      } else {
        set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $depth / 2}] $position]
      }
      if {$edge in {south north}} {
        set pin_size [list $thickness $depth]
      } else {
        set pin_size [list $depth $thickness]
      }
      place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $pin_size
    }
    lappend placed [ord::dbu_to_microns [lindex $site 0]]
    incr index
  }
  return $placed
}

# ----------------------------------------------------------------------------
# Chain band on the west and east edges
# ----------------------------------------------------------------------------

# Both chains share M4, bit by bit in turn, so that the north row, mirrored
# half an M4 pitch off the grid, keeps every side pin on the top's tracks.
# M6 side pins could not be: the M4 and M6 track origins differ by a quarter
# of the M4 pitch, which one mirror offset cannot meet for both layers. The
# band's 1333 tracks of M4 take its 580 pins at two tracks a pin.
proc interleave {first second} {
  set merged {}
  for {set index 0} {$index < max([llength $first], [llength $second])} {incr index} {
    if {$index < [llength $first]} {
      lappend merged [list [lindex $first $index]]
    }
    if {$index < [llength $second]} {
      lappend merged [list [lindex $second $index]]
    }
  }
  return $merged
}

set west_entries {}
foreach entry [interleave $flit_in $chain_in] {
  lappend west_entries [lindex $entry 0]
}
set east_entries {}
foreach entry [interleave $flit_out $chain_out] {
  lappend east_entries [lindex $entry 0]
}
set west [spread_pins $west_entries M4 west $band_y0 $band_y1]
set east [spread_pins $east_entries M4 east $band_y0 $band_y1]

if {$west ne $east} {
  utl::error FLW 760 "chain pins are not level on the west and east edges"
}

# Request and grant stand at the north end of the east edge, nearest the
# middle channel, which brings them from the arbiter in the east margin.
set_io_pin_constraint -pin_names $grant -region right:[format "%.3f-%.3f" $band_y1 $grant_y1]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# The exchange pairs take adjacent tracks of M3, which has no supply strap
# of its own. M3 and M5 tracks never share an x, and a bit's two hops cross
# in the channel whatever their layers, so a pair on two layers would gain
# nothing. The via stacks under the M5 straps leave fill on M3 near the
# edge, which keeps the pairs off those tracks.
spread_pins $exchange M3 north $north_x0 $north_x1

# Every other pin stands on M5: scan at the west end, nearest the channel
# that brings the top's scan ports, then the test, reset, clock, row tie and
# credit pins, BIST and the configuration bus. The supply straps on M5
# reach this edge, so the pins share its free tracks.
set north {}
foreach pattern {scan_in* scan_out* scan_en test_mode rst_n core_clk north_row in_credit_* bist_* cfg_*} {
  foreach name [lsort -dictionary $others] {
    if {[string match $pattern $name] && [lsearch -exact $north $name] < 0} {
      lappend north $name
    }
  }
}
if {[llength $north] != [llength $others]} {
  utl::error FLW 763 "pins without an edge: [lsearch -all -inline -not -regexp $others [join $north |]]"
}
spread_pins $north M5 north $north_x0 $north_x1

puts [format "pins: %d on the west edge, %d on the east edge, %d on the north edge" \
  [expr {[llength $flit_in] + [llength $chain_in]}] \
  [expr {[llength [concat {*}$flit_out]] + [llength $chain_out] + [llength $grant]}] \
  [expr {2 * [llength $exchange] + [llength $north]}]]
