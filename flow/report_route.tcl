# ============================================================================
# report_route.tcl : timing at both corners and layout figures after routing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The stock final report reads the SPEF for one corner only, which leaves
# fast-corner hold a few ps off.
# A route that the router left with shorts has no extracted parasitics, and
# its figures then come from the global routes.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  set parasitics extracted
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  set parasitics "global-route estimate"
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set timing {}
foreach name $::env(CORNERS) {
  lappend timing \
    "setup WNS $name (ps)" [format %.1f [worst_slack -corner $name -max]] \
    "setup TNS $name (ps)" [format %.1f [total_negative_slack -corner $name -max]] \
    "hold WNS $name (ps)"  [format %.1f [worst_slack -corner $name -min]] \
    "hold TNS $name (ps)"  [format %.1f [total_negative_slack -corner $name -min]]
  report_checks -path_delay max -corner $name -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/routed_paths_$name.txt
  report_checks -path_delay min -corner $name -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/routed_hold_paths_$name.txt
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "hold*" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  incr cells
}

# ----------------------------------------------------------------------------
# Router checks
# ----------------------------------------------------------------------------

set markers 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr open_nets
  }
}

set handle [open $::env(REPORTS_DIR)/routed.txt w]
foreach {label value} [concat $timing [list \
    "parasitics"             $parasitics \
    "nets left open"         $open_nets \
    "cells"                  $cells \
    "cell area (um2)"        [format %.1f $cell_area] \
    "hold buffer area (um2)" [format %.1f $hold_area] \
    "router markers"         $markers]] {
  puts $handle [format "%-24s %s" $label $value]
  puts [format "routed: %-24s %s" $label $value]
}
close $handle
