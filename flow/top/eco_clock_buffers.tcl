# ============================================================================
# eco_clock_buffers.tcl : fewer buffers before the clock gates of a gated tree
# ============================================================================

# cfg_clk is core_clk gated by the clock divider's clock gate, and the tree
# below that gate fans out through further clock gates to the configuration
# slave's registers. In run 09 the tree builder left a BUFx3 on a 9.8 fF wire
# before the clock gate of u_axi.result_data and result_code: 77.8 ps in
# that one stage, and those 12 port registers took cfg_clk 109 ps after the
# port registers' mean, against the 90 ps that sign-off allows. Here each
# buffer of the tree below ECO_CLOCK_ROOT (an instance whose output starts
# the tree) that drives one clock gate alone, with the gate more than
# ECO_CLOCK_REACH um (half-perimeter) away, is taken out, and the gate takes
# the buffer's input net: on run 09's route, timed with placement estimates,
# that brought the latest of the slave's registers from 111 to 41 ps after
# their mean. Making such buffers BUFx12f instead, the first version of this
# hook, left the registers 122 ps after the mean in sign-off. Sourced by
# eco_repair.tcl with the other hooks; returns the nets to route again in
# ::eco_hook_nets.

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
set removed 0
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
    if {![regexp {^BUFx} $master] || $out eq "NULL"} {
      lappend queue $out
      continue
    }
    set loads {}
    foreach load [$out getITerms] {
      if {[$load getInst] ne $inst} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || ![regexp {^ICG} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend queue $out
      continue
    }
    set gate [[lindex $loads 0] getInst]
    # Half-perimeter of the buffer and its gate
    set box  [$inst getBBox]
    set gbox [$gate getBBox]
    set span [expr {max([$box xMax], [$gbox xMax]) - min([$box xMin], [$gbox xMin]) +
                    max([$box yMax], [$gbox yMax]) - min([$box yMin], [$gbox yMin])}]
    if {$span <= $reach} {
      lappend queue $out
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set gate_pin [lindex $loads 0]
    $gate_pin disconnect
    $gate_pin connect $in_net
    set name [$inst getName]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
    dict set ::eco_hook_nets [$in_net getName] $in_net
    # The gate now takes the long wire itself: a trial left the clock slew
    # at its registers 62.8 ps at TT against 60 with the gate as it was, so
    # it becomes an ICGx4 of its own threshold voltage.
    if {[regexp {^ICGx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> gate_vt]} {
      set strong_gate [[ord::get_db] findMaster "ICGx4_ASAP7_75t_$gate_vt"]
      if {$strong_gate ne "NULL" && [[$gate getMaster] getName] ne [$strong_gate getName]} {
        $gate swapMaster $strong_gate
        lappend ::eco_hook_insts $gate
        foreach gate_iterm [$gate getITerms] {
          set gate_net [$gate_iterm getNet]
          if {$gate_net ne "NULL" && [$gate_net getSigType] in {SIGNAL CLOCK}} {
            dict set ::eco_hook_nets [$gate_net getName] $gate_net
          }
        }
      }
    }
    lappend queue [eco_output_net $gate]
    puts [format "eco: clock buffer %s (%s) before %s spanned %.1f um and is taken out" $name $master \
      [$gate getName] [ord::dbu_to_microns $span]]
    incr removed
  }
}
if {$walked == 0} {
  utl::error FLW 809 "eco_clock_buffers: no tree below $::env(ECO_CLOCK_ROOT)"
}
puts "eco: $removed of the $walked cells below $::env(ECO_CLOCK_ROOT) taken out"
