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

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# ----------------------------------------------------------------------------
# Unfinished nets and markers
# ----------------------------------------------------------------------------

set markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report

set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
utl::warn FLW 792 "detailed route left $markers markers and $open_nets nets without wires"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
