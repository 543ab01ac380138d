# ============================================================================
# pins.tcl : top pins by interface and die edge
# ============================================================================

# Ingress enters on the west edge, stream 0 beside the south row of slices and
# stream 1 beside the north row, and egress leaves on the east edge. The
# configuration, TAP, clock and reset pins stand on the south edge at the foot
# of the channel between columns 0 and 1, where their units are placed, and so
# do scan enable, test mode and every scan port.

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

set_io_pin_constraint -pin_names [ports {ing0_*}] -region left:[span 0 [expr {$centre_y - 3.0}]]
set_io_pin_constraint -pin_names [ports {ing1_*}] -region left:[span [expr {$centre_y + 3.0}] $die_height]

# ----------------------------------------------------------------------------
# East: egress
# ----------------------------------------------------------------------------

# The east margin carries the heads of the last column's slices along their
# pins, so the egress data pins stand beyond them, the lower half of the bus
# at the south end of the edge and the upper half at the north end. Valid and
# ready stay beside the middle channel, where the chain ends.
set slice_pins_y0 [expr {$channel_y + 72.0}]
set low_bits  {}
set high_bits {}
for {set bit 0} {$bit < 288} {incr bit} {
  if {$bit < 144} {
    lappend low_bits "egr_block\[$bit\]"
  } else {
    lappend high_bits "egr_block\[$bit\]"
  }
}
set_io_pin_constraint -pin_names $low_bits -region right:[span 1.0 [expr {$slice_pins_y0 - 1.0}]]
set_io_pin_constraint -pin_names $high_bits \
  -region right:[span [expr {$die_height - $slice_pins_y0 + 1.0}] [expr {$die_height - 1.0}]]
set_io_pin_constraint -pin_names {egr_valid egr_ready} -region right:[span [expr {$centre_y - 4.0}] [expr {$centre_y + 4.0}]]

# ----------------------------------------------------------------------------
# South: clock, resets, configuration and TAP
# ----------------------------------------------------------------------------

set control_x0 [expr {$channel_x + $slice_width}]
set control_x1 [expr {$control_x0 + $channel_x}]

set_io_pin_constraint -pin_names [ports {core_clk rst_n cfg_rst_n tck tms tdi tdo tdo_en trst_n scan_en test_mode}] \
  -region bottom:[span $control_x0 $control_x1]
set_io_pin_constraint -pin_names [ports {s_axi_* cfg_phase}] \
  -region bottom:[span [expr {$control_x0 - 20.0}] $control_x0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The first ports belong to the top's own chains, and each slice owns the next
# sixteen of each direction in slice order. The ports of both slices of a
# column stand on the south edge at the foot of the channel west of them.
set top_chains   $::env(SCAN_CHAINS)
set slice_chains 16

set top_scan {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $top_scan \
  -region bottom:[span [expr {$control_x0 - 40.0}] [expr {$control_x0 - 20.0}]]

for {set index 0} {$index < 6} {incr index} {
  set names {}
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set port [expr {$top_chains + $index * $slice_chains + $chain}]
    lappend names "scan_in\[$port\]" "scan_out\[$port\]"
  }
  set x0 [expr {($index % 3) * ($slice_width + $channel_x)}]
  set_io_pin_constraint -pin_names $names -region bottom:[span $x0 [expr {$x0 + $channel_x}]]
}
