# ============================================================================
# cts_repair.tcl : macros onto the register tree, then timing repair
# ============================================================================

global detached_clock_pins
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro takes the leaf net of its own clock's tree whose driver stands
# nearest to its clock pin, so that it is clocked with the registers around
# it. Only buffers are followed, never a clock gate, and only leaves with an
# even count of inverters above them are taken.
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

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set hung 0
foreach entry $detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 771 "clock net $net_name of $inst_name/$pin_name is gone"
  }
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    lassign [driver_location $leaf] x y
    if {$x eq ""} {
      continue
    }
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $iterm connect $best
  incr hung
  puts [format "clock: %s/%s on %s, driver %.1f um away" $inst_name $pin_name \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}
puts "clock: $hung macro clock pins hung on the register tree"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the SDC
# reads once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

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
