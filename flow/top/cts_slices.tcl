# ============================================================================
# cts_slices.tcl : slice clock pins ahead of the top's registers
# ============================================================================

# The slices' clock pins were held off the tree builder (cts_detach.tcl).
# Each slice's own tree takes its mean insertion delay from the pin to its
# registers, so the pins are fed that much ahead of the top's registers. The
# pins hang on the root of the top's tree, whose own insertion delay is the
# larger, and delay buffers go ahead of each slice pin until the top's
# registers trail it by no more than the slices' insertion delay at the slow
# corner and 8 ps.

source [file join [file dirname $::env(DESIGN_CONFIG)] .. repair_args.tcl]
global detached_clock_pins
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------

set latency_file $::env(SLICE_VIEWS)/ars_slice_latency_slow.txt
if {![file exists $latency_file]} {
  utl::error FLW 782 "no slice insertion delay in $latency_file"
}
set handle [open $latency_file]
lassign [gets $handle] latency_corner slice_latency
close $handle

# ----------------------------------------------------------------------------
# Pins onto the root
# ----------------------------------------------------------------------------

# Each pin goes back on the net that it left, which drives the tree's root.
set slice_pins {}
set root NULL
foreach entry $detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  set root [$block findNet $net_name]
  [[$block findInst $inst_name] findITerm $pin_name] connect $root
  lappend slice_pins "$inst_name/$pin_name"
}
if {[llength $slice_pins] != 6} {
  utl::error FLW 784 "expected 6 slice clock pins, found [llength $slice_pins]"
}

# The pins stand on the middle channel, up to 170 um apart. One strong buffer
# at their centroid drives them, so that the far columns are not fed through
# the root net's long wire alone.
set centre_x 0
set centre_y 0
foreach name $slice_pins {
  lassign [split $name /] inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 12}]
  set centre_y [expr {$centre_y + ([$box yMin] + [$box yMax]) / 12}]
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins [get_pins $slice_pins] \
  -buffer_name slice_clock_root -net_name slice_clock_root_net
lassign [split [lindex $slice_pins 0] /] inst_name pin_name
set slice_buffer NULL
foreach iterm [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set slice_buffer [$iterm getInst]
  }
}
$slice_buffer setLocation $centre_x $centre_y
$slice_buffer setPlacementStatus PLACED

# The port then drives only the root buffers of both trees, far up the die,
# which gave its net 116 ps of slew at SS (26.7 fF). One strong buffer beside
# the port drives them.
set port [$block findBTerm core_clk]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [get_nets [[$port getNet] getName]] \
  -buffer_name clock_port_buffer -net_name clock_port_net
set port_buffer NULL
foreach iterm [[$port getNet] getITerms] {
  set port_buffer [$iterm getInst]
}
set port_box [$port getBBox]
$port_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + [ord::microns_to_dbu 0.6]}]
$port_buffer setPlacementStatus PLACED

proc top_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "direction==input && is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

estimate_parasitics -placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Delay of the slice pins
# ----------------------------------------------------------------------------

set delay_cell   BUFx2_ASAP7_75t_R
set slice_delays 0
for {set step 0} {$step < 60} {incr step} {
  estimate_parasitics -placement
  set top_arrival [top_register_arrival]
  set early {}
  set least_lead {}
  foreach name $slice_pins {
    set lead [expr {$top_arrival - [get_property [get_pins $name] arrival_max_rise]}]
    puts [format "clock: step %d, %s leads the top's registers (%.1f ps) by %.1f ps against %.1f ps" \
      $step $name $top_arrival $lead $slice_latency]
    if {$lead > $slice_latency + 8.0} {
      lappend early $name
    }
    if {$least_lead eq "" || $lead < $least_lead} {
      set least_lead $lead
    }
  }

  # a slice pin that leads by too much moves behind one more buffer
  if {[llength $early] > 0} {
    foreach name $early {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
        -buffer_name slice_clock_delay_$slice_delays -net_name slice_clock_delay_net_$slice_delays
      incr slice_delays
    }
    continue
  }

  break
}
if {$least_lead < $slice_latency - 40.0} {
  utl::error FLW 783 [format "a slice pin leads the top's registers by %.1f ps only" $least_lead]
}
puts "clock: $slice_delays delay buffers ahead of the slice pins"
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repair takes the options of REPAIR_TIMING_ARGS, which keep it from
# moving placed cells: with 9.6 ps of setup slack after the tree, it once
# placed the whole top again for the margin that it keeps in hand, inserted
# 15,382 buffers and undid the stacked buses, and the global route overflowed
# on 29% of the die.
# Setup only, as after global route (grt_repair.tcl): hold waits for the
# extracted route.
estimate_parasitics -placement
repair_timing_helper -setup {*}[repair_timing_args]
detailed_placement
