# ============================================================================
# route_open.tcl : detailed routing of the top that keeps an unfinished result
# ============================================================================

# The top's channels still overflow at global route, and the stock step stops
# on the nets that the router leaves open, with no database. This step routes
# with the same settings and writes the result in any case, so that the later
# steps, the GDS and sign-off can run on it. Its markers and open nets are
# reported here and by the routed checks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The router stops a call once its rounds stop gaining, with markers left
# where the global route overflowed. Each further call on its own result took
# 7 to 67% of them away (run 07), so calls follow until none is left or a call
# gains less than a tenth. Destroying the wires of the nets in the markers
# ahead of a call multiplied them instead (158 to 666 to 1,344).
proc route_markers {} {
  set markers 0
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
  return $markers
}

set markers -1
for {set call 0} {$call < $::env(DETAILED_ROUTE_CALLS)} {incr call} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set left [route_markers]
  puts "route: call $call left $left markers"
  set gain [expr {$markers - $left}]
  set previous $markers
  set markers $left
  if {$left == 0 || ($previous > 0 && $gain < 0.1 * $previous)} {
    break
  }
}

# ----------------------------------------------------------------------------
# Unfinished nets and markers
# ----------------------------------------------------------------------------

set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
utl::warn FLW 792 "detailed route left $markers markers and $open_nets nets without wires"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
