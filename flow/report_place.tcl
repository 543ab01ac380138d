# ============================================================================
# report_place.tcl : timing, utilization and congestion after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

set report_file $::env(REPORTS_DIR)/placed.txt
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/placed_paths.txt

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Macros and the hard blockages of a top count as taken, as for the slice.
set blocked_area $macro_area
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set free_area [expr {$core_area - $macro_area}]
set cell_density [expr {$cell_area / $free_area}]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

write_def $::env(PLACED_DEF)
write_verilog -remove_cells [find_physical_only_masters] $::env(PLACED_NETLIST)

global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt -verbose

# The report file is written only where overflow is left after the last round.
set overflow "no overflow left"
if {[file exists $::env(REPORTS_DIR)/placed_congestion.rpt]} {
  set handle [open $::env(REPORTS_DIR)/placed_congestion.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  set overflow "$markers overflowing gcell edges left"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set handle [open $report_file w]
foreach {label value} [list \
    "design"                 $::env(DESIGN_NAME) \
    "worst setup slack (ps)" [format %.1f $wns] \
    "total negative (ps)"    [format %.1f $tns] \
    "worst hold slack (ps)"  [format %.1f $whs] \
    "cells"                  $cells \
    "cell area (um2)"        [format %.1f $cell_area] \
    "macro area (um2)"       [format %.1f $macro_area] \
    "core area (um2)"        [format %.1f $core_area] \
    "utilization"            [format %.3f $utilization] \
    "cell density"           [format %.3f $cell_density] \
    "global route"           $overflow] {
  puts $handle [format "%-24s %s" $label $value]
  puts [format "placed: %-24s %s" $label $value]
}
close $handle
