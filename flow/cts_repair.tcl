# ============================================================================
# cts_repair.tcl : macros onto the register tree, then timing repair
# ============================================================================

global detached_clock_pins
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro gets a clock buffer of its own beside its clock pins, driven by
# the net that feeds the leaf buffer nearest to those pins, so that the macro
# is clocked at the depth of the registers around it. Hung straight on a leaf,
# the two clock pins (25 fF each) slowed that leaf to 250 ps of slew at SS and
# made its registers late by about 100 ps. Only buffers are followed, never a
# clock gate, and only leaves with an even count of inverters above them are
# taken.
proc tree_leaves {net} {
  set leaves {}
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inverted
      set registers 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master_name -> kind]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
          }
        } elseif {[[$inst getMaster] isSequential]} {
          incr registers
        }
      }
      if {$registers > 0 && !$inverted} {
        lappend leaves $current
      }
    }
    set frontier $next
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock pins by macro and clock net
set groups [dict create]
foreach entry $detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend groups [list $inst_name $net_name] $pin_name
}

set db [ord::get_db]
set hung 0
dict for {key pin_names} $groups {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 771 "clock net $net_name of $inst_name is gone"
  }

  # pin centre of the macro's clock pins
  set pin_x 0
  set pin_y 0
  foreach pin_name $pin_names {
    set box [[$inst findITerm $pin_name] getBBox]
    incr pin_x [$box xCenter]
    incr pin_y [$box yCenter]
  }
  set pin_x [expr {$pin_x / [llength $pin_names]}]
  set pin_y [expr {$pin_y / [llength $pin_names]}]

  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # feed net of the chosen leaf, or the root where the tree has no leaf
  set feed $root
  set vt R
  if {$best ne ""} {
    set leaf_driver [driver_of $best]
    set feed [[$leaf_driver findITerm A] getNet]
    regexp {_ASAP7_75t_(\w+)$} [[$leaf_driver getMaster] getName] -> vt
  }
  set master [$db findMaster "BUFx12f_ASAP7_75t_$vt"]
  if {$master eq "NULL"} {
    utl::error FLW 772 "no clock buffer BUFx12f_ASAP7_75t_$vt for $inst_name"
  }

  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$hung"]
  set net [odb::dbNet_create $block "clknet_macro_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }

  # beside the pins, just outside the macro's halo; legalized below
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 2.5]
  if {$pin_x >= [$box xCenter]} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  puts [format "clock: %s %s on clkbuf_macro_%d, fed by %s, leaf driver %.1f um away" \
    $inst_name [join $pin_names /] $hung [$feed getName] [ord::dbu_to_microns $best_distance]]
  incr hung
}
global_connect
puts "clock: $hung macro clock buffers on the register tree"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the SDC
# reads once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock gates on pin paths
# ----------------------------------------------------------------------------

# A clock gate whose enable comes from the block's pins has only the block's
# share of the period for that enable. The tree builder clocks a gate a
# level ahead of the registers, about 65 ps early at SS, which that share
# cannot spare. Delay buffers go ahead of each such gate until it is clocked
# no more than CTS_LATE_GATE_LEAD ahead of the registers' mean, and its own
# registers then trail it by the gate's delay alone.
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input && is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

set late_gates {}
if {[info exists ::env(CTS_LATE_GATES)]} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(CTS_LATE_GATES) {
      if {[string match $pattern [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]]} {
        lappend late_gates "[$inst getName]/CLK"
        break
      }
    }
  }
  if {[llength $late_gates] == 0} {
    utl::error FLW 767 "no clock gate matches $::env(CTS_LATE_GATES)"
  }
}
# Each such gate drives its nine registers itself, which stand beside it,
# so the buffer that the tree builder put after it goes, and the gate takes
# a stronger cell of the same function (CTS_LATE_GATE_CELL), which the
# wrapper's ICGx1 is not: it gave the nine registers 89 ps of slew.
set gate_master [[ord::get_db] findMaster $::env(CTS_LATE_GATE_CELL)]
set gate_buffers 0
foreach name $late_gates {
  set gate [$block findInst [lindex [split $name /] 0]]
  if {$gate_master eq "NULL" || ![$gate swapMaster $gate_master]} {
    utl::error FLW 768 "[$gate getName] does not take $::env(CTS_LATE_GATE_CELL)"
  }
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "BUF*" [[$buffer getMaster] getName]]} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $gated
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr gate_buffers
  }
}
puts "clock: $gate_buffers buffers after clock gates on pin paths removed"

set gate_delays 0
for {set step 0} {$step < 4 && [llength $late_gates] > 0} {incr step} {
  estimate_parasitics -placement
  set target [expr {[mean_register_arrival] - $::env(CTS_LATE_GATE_LEAD)}]
  set early {}
  foreach name $late_gates {
    if {[get_property [get_pins $name] arrival_max_rise] < $target} {
      lappend early $name
    }
  }
  puts [format "clock: step %d, %d of %d pin-path gates clocked before %.1f ps" \
    $step [llength $early] [llength $late_gates] $target]
  if {[llength $early] == 0} {
    break
  }
  foreach name $early {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -buffer_name gate_clock_delay_$gate_delays -net_name gate_clock_delay_net_$gate_delays
    incr gate_delays
  }
}
puts "clock: $gate_delays delay buffers ahead of clock gates on pin paths"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
