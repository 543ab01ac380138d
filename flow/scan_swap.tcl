# ============================================================================
# scan_swap.tcl : swap plain flops for scan flops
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
