# ============================================================================
# eco_skew.tcl : a later clock for the ingress streams' ready registers
# ============================================================================

# The ingress inputs ing0_valid and ing1_valid have 450 ps outside the top
# (the port budget), counted from the registers' mean clock arrival, and
# feed the ready flag and the entry count of their skid buffer through the
# count's adder. Those registers stand at the west edge, near the root of
# core_clk's tree, and take the clock about 100 ps before the mean: sign-off
# read -67.8 ps on ing1_valid and -25.7 ps on ing0_valid at SS (a trial ECO
# on run 08's route), with 123 and 159 ps to spare on the ing0_ready and
# ing1_ready outputs that the same registers launch. A chain of
# ECO_SKEW_STAGES buffers before their clock pins moves some of that spare
# time to the inputs. Sign-off also holds every port register within 5% of
# the period (45 ps) of the port registers' mean clock arrival: the top's
# three stages put these registers 74.5 ps after it (run 09), which its
# clock check holds open. One stage kept them within it in a trial (run
# 09's record). Every other path of these registers runs to or from registers
# of the same skid buffer, or to the clock gates' enables (over 300 ps to
# spare), and the ECO's hold repair sees the new arrivals. Sourced by
# eco_repair.tcl after eco_lockups.tcl; returns its cells and nets in
# ::eco_hook_insts and ::eco_hook_nets as that hook does.

set block    [ord::get_db_block]
set patterns $::env(ECO_SKEW_REGS)
set stages   $::env(ECO_SKEW_STAGES)
set master   BUFx2_ASAP7_75t_R
if {![info exists ::eco_hook_nets]} {
  set ::eco_hook_nets [dict create]
}
if {![info exists ::eco_hook_insts]} {
  set ::eco_hook_insts {}
}

# Clock pins of the named registers, by the clock net that feeds them now
set groups [dict create]
foreach inst [$block getInsts] {
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
    utl::error FLW 802 "eco_skew: [$inst getName] has no clocked CLK pin"
  }
  dict lappend groups [[$clk getNet] getName] $inst
}
if {[dict size $groups] == 0} {
  utl::error FLW 803 "eco_skew: no register matches ECO_SKEW_REGS ($patterns)"
}

proc eco_skew_pin {inst term} {
  set name [string map {[ \\[ ] \\]} "[$inst getName]/$term"]
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    utl::error FLW 804 "eco_skew: no single pin $name"
  }
  return $pin
}

set group_index 0
dict for {net_name insts} $groups {
  # The chain stands at the registers' centre.
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [ord::dbu_to_microns [expr {$sx / [llength $insts]}]]
  set cy [ord::dbu_to_microns [expr {$sy / [llength $insts]}]]
  set loads {}
  foreach inst $insts {
    lappend loads [eco_skew_pin $inst CLK]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "eco_skew_${group_index}_$stage"
    insert_buffer -buffer_cell $master -load_pins $loads -location [list $cx $cy] \
      -buffer_name $name -net_name "${name}_clk"
    set buffer ""
    foreach inst [$block getInsts] {
      if {[string match "${name}*" [$inst getName]] && [lsearch -exact $::eco_hook_insts $inst] < 0} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      utl::error FLW 805 "eco_skew: the buffer $name was not made"
    }
    lappend ::eco_hook_insts $buffer
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        $net setSigType CLOCK
        dict set ::eco_hook_nets [$net getName] $net
      }
    }
    set loads [list [eco_skew_pin $buffer A]]
  }
  puts "eco: $stages buffers before the clock pins of [llength $insts] registers on $net_name"
  incr group_index
}
