# ============================================================================
# scan_swap.tcl : scan flops and clock gate test enables
# ============================================================================

# Every DFFHQN of drive N becomes the SDFH of the same drive, with SE on the
# scan_en port. SI takes the flop's own D until the chains are stitched after
# global placement, so the flop captures D whatever scan_en holds, and the
# stitch only has to move SI. Instances that match SCAN_EXCLUDE stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 711 "no scan_en port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc term_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set swapped   0
set inverted  0
set skipped   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_(\w+)$} $master_name -> has_qn drive vt]} {
    continue
  }
  if {[excluded $name $exclude]} {
    incr skipped
    continue
  }

  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$twin eq "NULL"} {
    utl::error FLW 712 "no scan twin for $master_name"
  }

  set d_net   [term_net $inst D]
  set clk_net [term_net $inst CLK]
  set q_net   [term_net $inst [expr {$has_qn eq "N" ? "QN" : "Q"}]]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D]   connect $d_net
  [$scan findITerm CLK] connect $clk_net
  [$scan findITerm SI]  connect $d_net
  [$scan findITerm SE]  connect $scan_net
  incr swapped

  if {$q_net eq "NULL"} {
    continue
  }
  if {$has_qn eq "N"} {
    [$scan findITerm QN] connect $q_net
    continue
  }

  # A flop with Q has no scan twin. An inverter behind QN restores Q, and
  # synthesis should not have used such flops in the first place.
  set inverter [$db findMaster "INVx2_ASAP7_75t_${vt}"]
  set qn_net [odb::dbNet_create $block "${name}_qn"]
  set buffer [odb::dbInst_create $block $inverter "${name}_q_inverter"]
  [$scan findITerm QN] connect $qn_net
  [$buffer findITerm A] connect $qn_net
  [$buffer findITerm Y] connect $q_net
  incr inverted
}

puts "scan: $swapped flops swapped to SDFH, $inverted of them with an inverter for Q, $skipped left plain"
if {$inverted > 0} {
  utl::warn FLW 713 "$inverted flops with a Q output needed an inverter; keep DFFHQx4 out of synthesis"
}

# ----------------------------------------------------------------------------
# Clock gate test enable
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. A gate whose
# SE comes from logic was wired on purpose and keeps it.
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gates   0
set kept    0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_net} {
    incr kept
    continue
  }
  if {![tie_driven $net]} {
    utl::warn FLW 714 "[$inst getName] has SE on [$net getName], left as it is"
    continue
  }
  $enable disconnect
  $enable connect $scan_net
  incr gates
}

# Tie cells whose only loads were gate enables are left without loads.
set removed 0
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}

puts "scan: $gates clock gates moved to scan_en, $kept already on it, $removed tie cells removed"
