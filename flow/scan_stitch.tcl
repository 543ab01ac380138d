# ============================================================================
# scan_stitch.tcl : scan chains ordered by placement, with lockup latches
# ============================================================================

# Lockup latches are open while their clock is low and take the clock of the
# flop that feeds them, so the next register sees the data half a cycle late.

# The flow sources hooks inside a procedure, so the names that the
# procedures below share are declared global.
global block latch_master clock_roots domain_of_net
set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count $::env(SCAN_CHAINS)
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# Instances that start a clock of their own, beside the clock ports
set clock_roots {}
if {[info exists ::env(SCAN_CLOCK_ROOTS)]} {
  set clock_roots $::env(SCAN_CLOCK_ROOTS)
}

# The synchronizer wrapper names its stages meta and sync.
set sync_first_pattern {*.meta$*}
set sync_second_pattern {*.sync$*}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A domain is the clock port or root instance that a flop's clock comes from,
# through clock gates, buffers and inverters. An odd count of inverters makes
# a domain of its own.
proc clock_domain {net} {
  global clock_roots domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set domain ""
  set inverted 0
  set visited $net
  while {$domain eq ""} {
    if {$net eq "NULL"} {
      set domain unclocked
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain [$bterm getName]
      }
    }
    if {$domain ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set domain undriven
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[$inst getName] in $clock_roots} {
      set domain [$inst getName]
    } elseif {[string match "ICG*" $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name -> kind]} {
      if {[string match "*INV" $kind]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set domain "logic [$inst getName]"
    }
  }
  if {$inverted} {
    append domain " inverted"
  }
  set domain_of_net($visited) $domain
  return $domain
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

proc hilbert_index {order x y} {
  set n [expr {1 << $order}]
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set order 10
set steps [expr {(1 << $order) - 1}]

set flops {}
array set domain_size {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {[string match "logic *" $domain] || $domain in {unclocked undriven}} {
    utl::error FLW 761 "[$inst getName] has no clock from a port or root: $domain"
  }
  set box [$inst getBBox]
  set x [expr {int($steps * ([$box xCenter] - [$die xMin]) / double([$die dx]))}]
  set y [expr {int($steps * ([$box yCenter] - [$die yMin]) / double([$die dy]))}]
  lappend flops [list [hilbert_index $order $x $y] $domain $inst]
  incr domain_size($domain)
}

set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 762 "$flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The largest domain comes first. It starts on the curve where the next
# domain starts, so that it ends beside it and the crossing stays short.
set domains {}
foreach domain [array names domain_size] {
  lappend domains [list $domain_size($domain) $domain]
}
set domains [lmap entry [lsort -integer -decreasing -index 0 $domains] {lindex $entry 1}]

set flops [lsort -integer -index 0 $flops]
set sequence {}
foreach domain $domains {
  set members {}
  foreach entry $flops {
    if {[lindex $entry 1] eq $domain} {
      lappend members $entry
    }
  }
  if {$domain eq [lindex $domains 0] && [llength $domains] > 1} {
    set next_start [lindex $flops [lsearch -exact -index 1 $flops [lindex $domains 1]] 0]
    set split [llength $members]
    for {set i 0} {$i < [llength $members]} {incr i} {
      if {[lindex $members $i 0] >= $next_start} {
        set split $i
        break
      }
    }
    set members [concat [lrange $members $split end] [lrange $members 0 [expr {$split - 1}]]]
  }
  foreach entry $members {
    lappend sequence [lindex $entry 2]
  }
}

# A synchronizer's second stage follows its first, so that the first stage's
# output reaches no other register and no chain ends on it.
set by_name [dict create]
foreach inst $sequence {
  dict set by_name [$inst getName] $inst
}
set pairs 0
foreach inst $sequence {
  set name [$inst getName]
  if {![string match $sync_first_pattern $name]} {
    continue
  }
  set prefix [string range $name 0 [expr {[string last ".meta\$" $name] - 1}]]
  set second ""
  dict for {other_name other} $by_name {
    if {[string first "${prefix}.sync\$" $other_name] == 0} {
      set second $other
    }
  }
  if {$second eq ""} {
    utl::warn FLW 763 "no second stage found for $name"
    continue
  }
  set at [lsearch -exact $sequence $second]
  set sequence [lreplace $sequence $at $at]
  set at [lsearch -exact $sequence $inst]
  set sequence [linsert $sequence [expr {$at + 1}] $second]
  incr pairs
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {int(round(double($chain + 1) * $flop_count / $chain_count))}]
  while {$end < $flop_count && [string match $sync_first_pattern [[lindex $sequence [expr {$end - 1}]] getName]]} {
    incr end
  }
  lappend chains [lrange $sequence $start [expr {$end - 1}]]
  set start $end
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc lockup_latch {name from net} {
  global block latch_master
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  lassign [$from getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Synthesis drives the unused scan outputs from tie cells, which are removed
# along with any buffers between them and the pin.
proc clear_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "TIE*" $master_name]} {
      odb::dbInst_destroy $inst
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        clear_driver $input
        odb::dbNet_destroy $input
      }
    } else {
      utl::error FLW 764 "[$net getName] is driven by [$inst getName], not by a tie cell"
    }
  }
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 765 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_stitch.txt w]
set plan   [open $::env(RESULTS_DIR)/scan_order.txt w]
set crossings 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set first [lindex $members 0]
  set last [lindex $members end]

  set in_net [port_net "scan_in\[$chain\]"]
  if {[llength [$in_net getITerms]] > 0} {
    utl::error FLW 768 "scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
  }
  move_pin $first SI $in_net

  set previous $first
  set element 0
  set order [list [$first getName]]
  foreach inst [lrange $members 1 end] {
    set net [output_net $previous QN]
    set from_domain [clock_domain [[$previous findITerm CLK] getNet]]
    set to_domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$from_domain ne $to_domain} {
      set latch [lockup_latch "scan_lockup_${chain}_$element" $previous $net]
      set net [output_net $latch Q]
      lappend order [$latch getName]
      incr crossings
      puts $report [format "chain %2d crosses from %s to %s at %s" $chain $from_domain $to_domain [$inst getName]]
    }
    move_pin $inst SI $net
    lappend order [$inst getName]
    set previous $inst
    incr element
  }

  set out_net [port_net "scan_out\[$chain\]"]
  clear_driver $out_net
  set latch [lockup_latch "scan_lockup_${chain}_out" $last [output_net $last QN]]
  [$latch findITerm Q] connect $out_net
  lappend order [$latch getName]

  lappend lengths [llength $members]
  puts $plan "scan_in\[$chain\] [join $order { }] scan_out\[$chain\]"
  puts $report [format "chain %2d  %4d flops  first %s  last %s" $chain [llength $members] \
    [$first getName] [$last getName]]
}
close $plan

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
foreach line [list \
    "scan: $flop_count flops in $chain_count chains of $shortest to $longest" \
    "scan: [llength $domains] clock domains ([join $domains {, }]), $crossings crossings through lockup latches" \
    "scan: $pairs synchronizers kept as pairs"] {
  puts $report $line
  puts $line
}
close $report

if {$longest > 1.02 * $shortest} {
  utl::error FLW 766 "chain lengths $shortest to $longest differ by more than 2%"
}

# The chain count is fixed by the RTL's scan ports, so chains over 900 flops
# leave the layout usable and are failed by the chain check instead.
if {$longest > 900} {
  set needed [expr {($flop_count + 899) / 900}]
  utl::warn FLW 767 "chains of up to $longest flops break the 900 flop rule; $flop_count flops need $needed chains, the RTL has $chain_count"
}
