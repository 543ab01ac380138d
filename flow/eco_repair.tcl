# ============================================================================
# eco_repair.tcl : timing repair and incremental reroute of a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# The stock steps set no cell exclusions in a session of their own.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

source [file join [file dirname $::env(DESIGN_CONFIG)] .. repair_args.tcl]
set block        [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# The extractor keeps no parasitics of a layout with router markers
# (RCX-0577), so where the route has markers and the level asks for it
# (ECO_PARASITICS=global_route), the repair works on the global routes'
# parasitics instead.
set ::eco_markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr ::eco_markers
  }
}
close $report
puts "eco: the route has $::eco_markers router markers"

proc read_extracted {spef} {
  if {$::eco_markers > 0 && [info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s corner, setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

set spef $::env(RESULTS_DIR)/6_0_routed.spef
read_extracted $spef
report_corners "before"

set setup_ends [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000]]
set hold_ends  [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000]]
puts "eco: $setup_ends endpoints under $setup_margin ps of setup, $hold_ends under $hold_margin ps of hold"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$setup_ends + $hold_ends > 0} {
  remove_fillers

  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  # Routed, the top's long bus and scan wires into the channels' registers
  # and ports broke the slew limit, which no repair after global route had
  # met (it is left out while the global route overflows).
  if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
    repair_design -verbose
  }
  repair_timing -setup -setup_margin $setup_margin {*}[repair_timing_args] -verbose
  repair_timing -hold -hold_margin $hold_margin {*}[repair_timing_args] -verbose

  # Cells that the repair left alone are locked, so that legalization moves
  # only new and resized cells and the other wires stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED" &&
        $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a new, moved or resized cell are drawn again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] &&
        $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
  puts "eco: [dict size $touched] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  read_extracted $spef
  report_corners "after"
}

# ----------------------------------------------------------------------------
# Hand over to the final report
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
