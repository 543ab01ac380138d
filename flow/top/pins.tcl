# ============================================================================
# pins.tcl : top pins by interface and die edge
# ============================================================================

# Ingress enters on the west edge, stream 0 beside the south row of slices and
# stream 1 beside the north row. Egress leaves on the east edge around the
# middle channel, where the merge chain ends. Everything else is on the south
# edge, with the clock and resets at its centre and the configuration and TAP
# pins on either side of them.

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set centre_x   [expr {$die_width / 2.0}]
set centre_y   [expr {$die_height / 2.0}]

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

set_io_pin_constraint -pin_names [ports {ing0_*}] -region left:[span 0 $centre_y]
set_io_pin_constraint -pin_names [ports {ing1_*}] -region left:[span $centre_y $die_height]

# ----------------------------------------------------------------------------
# East: egress
# ----------------------------------------------------------------------------

set egress_half [expr {$::env(TOP_EGRESS_SPAN) / 2.0}]
set_io_pin_constraint -pin_names [ports {egr_*}] \
  -region right:[span [expr {$centre_y - $egress_half}] [expr {$centre_y + $egress_half}]]

# ----------------------------------------------------------------------------
# South: clock, resets, configuration, TAP and scan
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports {core_clk rst_n cfg_rst_n}] \
  -region bottom:[span [expr {$centre_x - 3.0}] [expr {$centre_x + 3.0}]]
set_io_pin_constraint -pin_names [ports {s_axi_* cfg_phase}] \
  -region bottom:[span [expr {$centre_x - 60.0}] [expr {$centre_x - 3.0}]]
set_io_pin_constraint -pin_names [ports {tck tms tdi tdo tdo_en trst_n test_mode scan_en}] \
  -region bottom:[span [expr {$centre_x + 3.0}] [expr {$centre_x + 20.0}]]
set_io_pin_constraint -pin_names [ports {scan_in*}] \
  -region bottom:[span 0 [expr {$centre_x - 60.0}]]
set_io_pin_constraint -pin_names [ports {scan_out*}] \
  -region bottom:[span [expr {$centre_x + 20.0}] $die_width]
