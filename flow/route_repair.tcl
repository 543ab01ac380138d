# ============================================================================
# route_repair.tcl : timing repair on extracted wires after detailed routing
# ============================================================================

# The repair at global route works on estimated wires. Routed, the input
# ports moved by up to 14 ps either way, where setup and hold leave them a
# window of about 12 ps. Both are repaired again here on extracted wires,
# setup first, and the nets that the repair touched are routed again.

# The routing step sets no cell exclusions, and the repair would otherwise
# take the slow-slew delay cells that the flow bars.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname $::env(DESIGN_CONFIG)] .. repair_args.tcl]
set block [ord::get_db_block]
set setup_margin $::env(ROUTE_SETUP_MARGIN)
set hold_margin  $::env(ROUTE_HOLD_MARGIN)

# The extractor keeps no parasitics of a layout with shorts (RCX-0577), so a
# route that the router left with markers is handed on unrepaired. The routed
# checks then report its markers.
set markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
if {$markers > 0} {
  utl::warn FLW 791 "route repair skipped: the router left $markers markers"
  return
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_extracted $spef

set setup_misses [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000]]
set hold_misses  [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000]]
puts "route repair: $setup_misses endpoints under $setup_margin ps of setup, $hold_misses under $hold_margin ps of hold"
if {$setup_misses + $hold_misses == 0} {
  return
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}[repair_timing_args] -verbose
repair_timing -hold -hold_margin $hold_margin {*}[repair_timing_args] -verbose
detailed_placement

# Wires of every net on a cell that is new, moved or resized are removed, so
# that the router draws them again to the new pins.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route {*}$::all_args

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

read_extracted $spef
foreach corner $::env(CORNERS) {
  puts [format "route repair: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
