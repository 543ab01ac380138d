# ============================================================================
# eco_clock_buffers.tcl : stronger buffers on the long wires of a gated tree
# ============================================================================

# cfg_clk is core_clk gated by the clock divider's clock gate, and the tree
# below that gate fans out through further clock gates to the configuration
# slave's registers. In run 09 the tree builder left a BUFx3 on a 9.8 fF wire
# before the clock gate of u_axi.result_data and result_code: 77.8 ps in
# that one stage, and those 12 port registers took cfg_clk 109 ps after the
# port registers' mean, against the 90 ps that sign-off allows. Here every
# buffer of the tree below ECO_CLOCK_ROOT (an instance whose output starts
# the tree) that is weaker than BUFx6f and whose loads lie more than
# ECO_CLOCK_REACH um (half-perimeter) from it becomes a BUFx12f of its own
# threshold voltage. Sourced by eco_repair.tcl with the other hooks; returns
# its cells and nets in ::eco_hook_insts and ::eco_hook_nets.
#
# The top's flow runs this hook only with TOP_ECO_MORE_HOOKS = 1 (flow/top.mk):
# in run 09 it missed its aim: with it, the 12 registers stood 122 ps after
# the mean (109 ps without), and their clock slew was 64.8 ps at TT against
# 60 (the run 09 record).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
if {![info exists ::eco_hook_nets]} {
  set ::eco_hook_nets [dict create]
}
if {![info exists ::eco_hook_insts]} {
  set ::eco_hook_insts {}
}

set root [$block findInst $::env(ECO_CLOCK_ROOT)]
if {$root eq "NULL"} {
  utl::error FLW 808 "eco_clock_buffers: no instance $::env(ECO_CLOCK_ROOT)"
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Walk the tree through buffers, inverters and clock gates.
set queue [list [eco_output_net $root]]
set seen  [dict create]
set upsized 0
set walked  0
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} {
      continue
    }
    incr walked
    set out [eco_output_net $inst]
    lappend queue $out
    if {![regexp {^BUFx(2|3|4|5)_ASAP7_75t_([A-Z]+)$} $master -> size vt] || $out eq "NULL"} {
      continue
    }
    # Half-perimeter of the buffer and its loads
    set box [$inst getBBox]
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    foreach load [$out getITerms] {
      set lbox [[$load getInst] getBBox]
      set x0 [expr {min($x0, [$lbox xMin])}]
      set x1 [expr {max($x1, [$lbox xMax])}]
      set y0 [expr {min($y0, [$lbox yMin])}]
      set y1 [expr {max($y1, [$lbox yMax])}]
    }
    set span [expr {($x1 - $x0) + ($y1 - $y0)}]
    if {$span <= $reach} {
      continue
    }
    set strong [[ord::get_db] findMaster "BUFx12f_ASAP7_75t_$vt"]
    if {$strong eq "NULL"} {
      continue
    }
    $inst swapMaster $strong
    lappend ::eco_hook_insts $inst
    foreach bterm_iterm [$inst getITerms] {
      set bnet [$bterm_iterm getNet]
      if {$bnet ne "NULL" && [$bnet getSigType] in {SIGNAL CLOCK}} {
        dict set ::eco_hook_nets [$bnet getName] $bnet
      }
    }
    puts [format "eco: clock buffer %s (%s) spans %.1f um, now BUFx12f" [$inst getName] $master \
      [ord::dbu_to_microns $span]]
    incr upsized
  }
}
if {$walked == 0} {
  utl::error FLW 809 "eco_clock_buffers: no tree below $::env(ECO_CLOCK_ROOT)"
}
puts "eco: $upsized of the $walked cells below $::env(ECO_CLOCK_ROOT) upsized"
