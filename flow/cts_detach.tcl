# ============================================================================
# cts_detach.tcl : macro clock pins off the tree builder
# ============================================================================

# The tree builder would put the macros on a tree of their own, clocked well
# before the registers around them. Their clock pins are taken off here and
# hung on the register tree once it is built (cts_repair.tcl).

global detached_clock_pins
set detached_clock_pins {}
set block [ord::get_db_block]

# A macro input is a clock pin where its net also clocks a register or a
# clock gate.
proc clocks_a_register {net skip} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$iterm getMTerm] eq [$master findMTerm CLK] && [$master isSequential]} {
      return 1
    }
    if {[string match "ICG*" [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![clocks_a_register $net $inst]} {
      continue
    }
    lappend detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $detached_clock_pins] macro clock pins held off the tree"
