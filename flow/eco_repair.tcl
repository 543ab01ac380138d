# ============================================================================
# eco_repair.tcl : timing repair and incremental reroute of a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_SOURCE names the stage to start from. ECO_HOLD_ONLY repairs hold alone,
# in a session with the fast corner only (CORNERS=fast): with both corners
# loaded, a divided clock takes the slow corner's latency up to its divider
# at the fast corner too, and sign-off, which loads one corner, read hold
# misses on cfg_clk paths that met 5 ps here (run 08).
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "6_0_routed"}]
set hold_only  [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
# ECO_SOURCE_SDC replaces the stage's written SDC, which names the slow
# corner's libraries and cannot be read with the fast corner alone.
set eco_source_sdc [expr {[info exists ::env(ECO_SOURCE_SDC)] ? $::env(ECO_SOURCE_SDC) : "$eco_source.sdc"}]
load_design $eco_source.odb $eco_source_sdc

# The stock steps set no cell exclusions in a session of their own.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

source [file join [file dirname $::env(DESIGN_CONFIG)] .. repair_args.tcl]
set block        [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

proc count_markers {} {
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

# Signal and clock nets named in the markers' sources.
proc marker_nets {block} {
  set nets [dict create]
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {![string match "net:?*" $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $report
  return $nets
}

proc route_drc {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
}

# A few markers that the router's own calls left are cleared here, for up
# to ECO_MARKER_ROUNDS rounds while the count falls. Each round gives the
# markers' nets new global routes around what the others use, and routes
# them again with the other nets' wires in place.
set ::eco_markers [count_markers]
puts "eco: the route has $::eco_markers router markers"
set rounds [expr {[info exists ::env(ECO_MARKER_ROUNDS)] && !$hold_only ? $::env(ECO_MARKER_ROUNDS) : 0}]
set fillers_removed 0
proc clear_markers {label} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $::eco_rounds && $::eco_markers > 0} {incr round} {
    if {!$::fillers_removed} {
      remove_fillers
      set ::fillers_removed 1
    }
    set nets [marker_nets $block]
    global_route -start_incremental
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      # A pin taken off and put back marks the net for the incremental route.
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    global_route -end_incremental
    route_drc
    set left [count_markers]
    puts "eco: $label marker round $round routed [dict size $nets] nets again, $::eco_markers markers before, $left after"
    set markers_before $::eco_markers
    set ::eco_markers $left
    if {$left >= $markers_before} {
      break
    }
  }
}
set ::eco_rounds $rounds
set ::fillers_removed $fillers_removed
clear_markers "route"
set fillers_removed $::fillers_removed

# ----------------------------------------------------------------------------
# Level's own edits
# ----------------------------------------------------------------------------

# ECO_PRE_REPAIR_TCL edits the netlist or placement of a route without
# markers; its scripts return the nets to route again in ::eco_hook_nets and the
# cells to legalize in ::eco_hook_insts. Only those cells move.
proc legalize_only {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

if {$::eco_markers == 0 && !$hold_only && [info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  if {!$fillers_removed} {
    remove_fillers
    set fillers_removed 1
  }
  global_route -start_incremental
  # ECO_PRE_REPAIR_TCL may name several scripts, sourced in order.
  foreach hook $::env(ECO_PRE_REPAIR_TCL) {
    source $hook
  }
  legalize_only $::eco_hook_insts
  foreach inst $::eco_hook_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::eco_hook_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $::eco_hook_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_drc
  set ::eco_markers [count_markers]
  puts "eco: the level's edits routed [dict size $::eco_hook_nets] nets again, $::eco_markers router markers"
  set ::fillers_removed $fillers_removed
  clear_markers "edit"
}

# ----------------------------------------------------------------------------
# Cells kept as they stand
# ----------------------------------------------------------------------------

# ECO_KEEP_INSTS lists name patterns of cells that no repair of this session
# may resize, move or remove: on the top, the chains' output latches, their
# port buffers and their clock buffer, which the hook placed beside the
# ports. Sign-off read 173.5 ps of clock slew at the latches in the release
# run, after the timing repair had resized one latch and legalization had
# moved it 172 um from its clock buffer. They are held in both ECO sessions
# and set free again before the database is written.
set ::eco_kept {}
proc keep_insts {} {
  if {![info exists ::env(ECO_KEEP_INSTS)] || $::env(ECO_KEEP_INSTS) eq ""} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(ECO_KEEP_INSTS) {
      if {[string match $pattern [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::eco_kept $inst
        break
      }
    }
  }
  if {[llength $::eco_kept] == 0} {
    # Where markers kept the level's hook from running, there is nothing
    # to keep yet.
    utl::warn FLW 795 "eco: no cell matches ECO_KEEP_INSTS ($::env(ECO_KEEP_INSTS))"
  }
  puts "eco: [llength $::eco_kept] cells kept as they stand"
}
keep_insts

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# The extractor keeps no parasitics of a layout with router markers
# (RCX-0577), so where the route still has markers and the level asks for
# it (ECO_PARASITICS=global_route), the repair works on the global routes'
# parasitics instead; without that, such a route is handed on unrepaired.
set eco_skip 0
if {$::eco_markers > 0 && !([info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "global_route")} {
  utl::warn FLW 793 "eco: $::eco_markers router markers left, so no extraction and no repair"
  set eco_skip 1
}

if {!$eco_skip} {
  proc read_extracted {spef} {
    if {$::eco_markers > 0} {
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

  # The layout SDC counts its port budgets from the registers' mean clock
  # arrival, which it finds when it is read. Read again here, it finds them
  # on the extracted tree, as sign-off does. ECO_EXTRA_SDC adds the level's
  # ECO terms.
  if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
  }
  if {[info exists ::env(ECO_EXTRA_SDC)]} {
    foreach extra $::env(ECO_EXTRA_SDC) {
      read_sdc $extra
    }
  }
  set_propagated_clock [all_clocks]

  # ECO_NET_DERATE takes the place of the SDC's late wire derate on data
  # paths for the repair; on clock wires it would also delay the capture
  # clock of every hold check (a trial read 4,187 hold endpoints under 5 ps). On a long detour the flow's own extraction gave a stage 73 ps
  # less than sign-off's parasitics did, most of it in the wire (218 against
  # 314 ps on net13571, run 10), with nearly equal totals of R and C.
  if {[info exists ::env(ECO_NET_DERATE)] && $::env(ECO_NET_DERATE) != 1.0} {
    set_timing_derate -late -data -net_delay $::env(ECO_NET_DERATE)
    puts "eco: late wire delays derated by $::env(ECO_NET_DERATE)"
  }
  report_corners "before"

  # Nets whose load pins break a slew or capacitance limit
  proc electrical_nets {block} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text "\n"] {
      if {![string match "*VIOLATED*" $line]} {
        continue
      }
      set name [lindex $line 0]
      set slash [string last "/" $name]
      if {$slash < 0} {
        set bterm [$block findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      } else {
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
          utl::error FLW 794 "eco: no instance for the violator $name"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      }
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
    return $nets
  }
  # ECO_REPAIR_ROUNDS repeats the repair on the parasitics of its own
  # route. The repair sizes and buffers by the estimated wires of new nets,
  # and on the top the router then sent some of them over the slices on M7
  # round the full south margin (release run: a BUFx2 that repair had put on
  # stream 0's hop into column 1 drove 94.8 fF, 511 ps into its load). A
  # further round sees those wires as routed. Rounds stop once nothing is
  # left to repair.
  set repair_rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 1}]
  for {set repair_round 0} {$repair_round < $repair_rounds} {incr repair_round} {
    puts "eco: repair round $repair_round"
    array unset before
    set slew_nets [dict create]
    if {!$hold_only && [info exists ::env(ECO_SLEW_NETS)] && $::env(ECO_SLEW_NETS)} {
      set slew_nets [electrical_nets $block]
    }
    puts "eco: [dict size $slew_nets] nets over a slew or capacitance limit"

    set setup_ends 0
    if {!$hold_only} {
      set setup_ends [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000]]
    }
    set hold_ends  [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000]]
    puts "eco: $setup_ends endpoints under $setup_margin ps of setup, $hold_ends under $hold_margin ps of hold"

    # ----------------------------------------------------------------------------
    # Repair
    # ----------------------------------------------------------------------------

    if {$setup_ends + $hold_ends + [dict size $slew_nets] > 0} {
      if {!$fillers_removed} {
        remove_fillers
        set fillers_removed 1
      }

      foreach inst [$block getInsts] {
        set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
      }

      global_route -start_incremental
      # Routed, the top's long bus and scan wires into the channels' registers
      # and ports broke the slew limit, which no repair after global route had
      # met (it is left out while the global route overflows).
      if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
        repair_design -verbose
      } elseif {[dict size $slew_nets] > 0} {
        # A buffer that drives a net over its limit takes the strongest buffer
        # of its threshold voltage first: on the top these are bus wires that
        # the global route detoured over the slices on M7.
        set upsized 0
        dict for {name net} $slew_nets {
          foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^BUFx[0-9a-z]+_ASAP7_75t_([A-Z]+)$} $master_name -> vt]} {
              set strong [[ord::get_db] findMaster "BUFx16f_ASAP7_75t_$vt"]
              if {$strong ne "NULL" && $master_name ne [$strong getName]} {
                $inst swapMaster $strong
                incr upsized
              }
            }
          }
        }
        puts "eco: $upsized drivers of nets over a limit upsized"
        # Only the nets over a limit are repaired: every other signal net is
        # held untouched for the call.
        set held {}
        foreach net [$block getNets] {
          if {[$net getSigType] eq "SIGNAL" && ![dict exists $slew_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
          }
        }
        repair_design -verbose
        foreach net $held {
          $net setDoNotTouch 0
        }
        puts "eco: slew repair held [llength $held] nets"
      }
      if {$setup_ends > 0} {
        repair_timing -setup -setup_margin $setup_margin {*}[repair_timing_args] -verbose
      }
      repair_timing -hold -hold_margin $hold_margin {*}[repair_timing_args] {*}[hold_repair_args] -verbose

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
      route_drc
      set ::eco_markers [count_markers]
      puts "eco: the repaired route has $::eco_markers router markers"
      set ::fillers_removed $fillers_removed
      clear_markers "repair"

      read_extracted $spef
      report_corners "after"
    }
    if {$setup_ends + $hold_ends + [dict size $slew_nets] == 0} {
      break
    }
  }
}

foreach inst $::eco_kept {
  $inst setDoNotTouch 0
}

if {$fillers_removed} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# ----------------------------------------------------------------------------
# Hand over to the final report
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
