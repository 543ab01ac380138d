# ============================================================================
# flat_timing.tcl : top and six slices timed flat, one corner and mode
# ============================================================================

set corner     $::env(FLAT_CORNER)
set results    $::env(FLAT_RESULTS)
set slices     {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set libs {}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
  lappend libs $lib
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ars_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The parasitics come before the SDC, since it picks its port budgets'
# reference register by the clock arrivals at the time it is read. Read after
# it, the choice was made on arrivals without wires: at FF the cfg_clk
# budgets counted from u_axi.access_wdata[0], 7.7 ps ahead of the register
# that sign-off and the ECO stage take (u_axi.result_data[30], run 12). The
# check runs one session for each mode, as sign-off does, since a scene
# defined after the parasitics had been read for another timed without them.

set parasitics "none, so wires have no delay"
if {$::env(FLAT_SLICE_SPEF) ne ""} {
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
  set parasitics "slice SPEF on six instances"
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  append parasitics ", top SPEF"
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The top's bist constraints leave the macro multiplexers to the slices, whose
# own bist mode holds the engine's active flag. Its flop has an inverted
# output only, so the pin takes the complement.
# With the tree built, the SDC counts its port budgets from the registers'
# mean clock arrival, as sign-off does; without this flag they count from
# the ideal clock edge, 0.6 ns ahead of the routed registers.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}

# Sign-off times the top with the slices as macros, so its mean clock
# arrival, and the reference register of every port budget, are the top's
# own registers'. Here the slices' registers are in the netlist too, and
# counted in, they moved the reference 68 ps later and read hold misses at
# the ports that sign-off does not (run 11). While the SDCs are read, the
# register list that the mean is taken over leaves them out.
set ::flat_top_registers 0
if {[info commands ::all_registers_of_design] eq ""} {
  rename ::all_registers ::all_registers_of_design
  proc ::all_registers {args} {
    set found [::all_registers_of_design {*}$args]
    if {!$::flat_top_registers} {
      return $found
    }
    set own {}
    foreach object $found {
      if {![string match "u_slice*" [get_full_name $object]]} {
        lappend own $object
      }
    }
    return $own
  }
}

foreach {mode sdc} $::env(FLAT_MODES) {
  set_mode $mode
  set ::flat_top_registers 1
  read_sdc $sdc
  # The reference register of each clock's port budgets, for the log
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if {[llength $words] > 2} {
      puts "flat timing: $mode [get_name $clock] budgets from [get_full_name [lindex $words 3]]"
    }
  }
  set ::flat_top_registers 0
  define_scene $mode -mode $mode -liberty $libs
  if {$mode eq "bist"} {
    set bist_active [get_cells -hierarchical *bist_active_q*]
    if {[llength $bist_active] != [llength $slices]} {
      error "flat timing: expected one bist_active_q in each slice, found [llength $bist_active]"
    }
    foreach pin [get_pins -of_objects $bist_active -filter "direction == output"] {
      set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? 0 : 1}] $pin
    }
  }
  if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }
}

# ----------------------------------------------------------------------------
# Slack and clock-path slew by mode
# ----------------------------------------------------------------------------

proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set handle [open $results w]
puts $handle "corner $corner parasitics $parasitics"
foreach {mode sdc} $::env(FLAT_MODES) {
  set scene [sta::find_scene $mode]
  set setup_wns [picoseconds [sta::worst_slack_scene $scene max]]
  set setup_tns [picoseconds [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_wns  [picoseconds [sta::worst_slack_scene $scene min]]
  set hold_tns  [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]

  # Slew violators on the clock network, from the report's pin lines
  set report [file join [file dirname $results] slew_${mode}_${corner}.txt]
  report_check_types -scenes $mode -max_slew -violators -no_line_splits > $report
  set clock_violators 0
  set clock_worst ""
  set slew_handle [open $report r]
  foreach line [split [read $slew_handle] "\n"] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [sta::is_clock $pin]} {
        incr clock_violators
        if {$clock_worst eq "" || $slack < $clock_worst} {
          set clock_worst $slack
        }
      }
    }
  }
  close $slew_handle

  report_checks -scenes $mode -path_delay max -group_path_count 3 -sort_by_slack > [file join [file dirname $results] setup_${mode}_${corner}.txt]
  report_checks -scenes $mode -path_delay min -group_path_count 3 -sort_by_slack > [file join [file dirname $results] hold_${mode}_${corner}.txt]
  puts $handle "mode $mode setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns clock_slew_violators $clock_violators clock_slew_worst [expr {$clock_worst eq {} ? {none} : $clock_worst}]"
}
close $handle
