# ============================================================================
# scan_ports.tcl : one buffer on each slice scan wire across its slice
# ============================================================================

# Each slice scan port of the top stands on M7 straight below the slice's own
# scan pin (pins.tcl), and every slice's scan pins face the middle channel,
# so the wire between them crosses a south slice, where no cell can stand.
# The placement's repair strung up to eleven buffers on such a wire, and
# legalization took them to the channels between columns, tens of microns to
# the side: in run 09 about 170 of the 216 slice scan wires ran along a
# channel between columns and back along a margin, which loaded the
# horizontal tracks of the south margin at the west ends of columns 1 and 2
# where its global route overflowed, and shift missed setup by 281.6 ps at
# scan_out[102] behind eleven BUFx2 cells.
#
# Here every such wire loses its buffers and gets one strong buffer: a scan
# output's beside the slice pin in the middle channel, and a scan input's
# beside its port in the south margin. Either then drives the straight M7
# wire across the slice alone. A scan output's buffer and both of its nets
# are kept from later repair (dont_touch), since only shift data pass there
# and its hold check falls a half period after launch; a scan input's wire
# stays open to hold repair. Run before detailed placement and again after
# the placement's last repair, each time ending with a legalization.
#
# The hook stays in the floorplan of the ingress chains: without it, run
# 11's first sign-off run missed the shift budget at 101 of the 450 scan
# ports (-49.4 ps at scan_out[75]), on wires that the repair had strung along
# the channels between columns again.

set sp_block  [ord::get_db_block]
set sp_db     [ord::get_db]
set sp_master [$sp_db findMaster BUFx12f_ASAP7_75t_R]
if {$sp_master eq "NULL"} {
  utl::error FLW 820 "scan_ports: no BUFx12f_ASAP7_75t_R master"
}
set sp_row   [ord::microns_to_dbu 0.270]
set sp_site  [ord::microns_to_dbu 0.054]
set sp_halo  [ord::microns_to_dbu 0.54]

proc sp_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [regexp {^BUF} [$master getName]]}]
}

proc sp_signal_iterm {inst input} {
  foreach iterm [$inst getITerms] {
    if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The other end of a point-to-point net: its single driver for a scan
# output, its single load for a scan input. Returns NULL where the net
# branches or has no such end.
proc sp_next {net upstream} {
  set drivers {}
  set loads   {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  set terms [expr {[llength [$net getBTerms]] + [llength $drivers] + [llength $loads]}]
  if {$terms != 2} {
    return NULL
  }
  set ends [expr {$upstream ? $drivers : $loads}]
  if {[llength $ends] != 1} {
    return NULL
  }
  return [lindex $ends 0]
}

proc sp_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sp_made    0
set sp_removed 0
set sp_kept    0
set sp_ports   0
foreach bterm [$sp_block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index]} {
    continue
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    utl::error FLW 821 "scan_ports: [$bterm getName] has no net"
  }
  set upstream [expr {$direction eq "out"}]

  # Walk from the port to the slice pin through buffers only.
  set buffers {}
  set nets    [list $port_net]
  set net     $port_net
  set slice_iterm NULL
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [sp_next $net $upstream]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "ars_slice"} {
      set slice_iterm $iterm
      break
    }
    if {![sp_is_buffer $inst]} {
      break
    }
    lappend buffers $inst
    set next [sp_signal_iterm $inst $upstream]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      break
    }
    set net [$next getNet]
    lappend nets $net
  }
  # The top's own chains end on latches of the top, not at a slice.
  if {$slice_iterm eq "NULL"} {
    continue
  }
  incr sp_ports
  set slice_net [$slice_iterm getNet]

  if {[llength $buffers] == 1 && [string match "scan_port_buf_*" [[lindex $buffers 0] getName]]} {
    incr sp_kept
    continue
  }

  # Take the old buffers and their inner nets out; the slice pin's net and
  # the port's net stay.
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    incr sp_removed
  }
  foreach inner $nets {
    if {$inner ne $port_net && $inner ne $slice_net} {
      odb::dbNet_destroy $inner
    }
  }
  if {$slice_net eq $port_net} {
    # no buffer stood between them: the slice pin gets a net of its own
    $slice_iterm disconnect
    set slice_net [odb::dbNet_create $sp_block "scan_port_net_${direction}_${index}"]
    $slice_iterm connect $slice_net
  }

  # The new buffer, beside the slice pin outside the slice for an output,
  # beside the port for an input.
  set name "scan_port_buf_${direction}_${index}"
  set buffer [odb::dbInst_create $sp_block $sp_master $name]
  set in_pin  [sp_signal_iterm $buffer 1]
  set out_pin [sp_signal_iterm $buffer 0]
  if {$direction eq "out"} {
    $in_pin  connect $slice_net
    $out_pin connect $port_net
    set slice_box [[$slice_iterm getInst] getBBox]
    lassign [sp_centre [$slice_iterm getBBox]] x y
    if {abs($y - [$slice_box yMax]) < abs($y - [$slice_box yMin])} {
      set y [expr {[$slice_box yMax] + $sp_halo + $sp_row / 2}]
    } else {
      set y [expr {[$slice_box yMin] - $sp_halo - $sp_row}]
    }
  } else {
    $in_pin  connect $port_net
    $out_pin connect $slice_net
    lassign [sp_centre [$bterm getBBox]] x y
    set die [$sp_block getDieArea]
    if {abs($y - [$die yMin]) < abs($y - [$die yMax])} {
      set y [expr {[$die yMin] + $sp_row}]
    } else {
      set y [expr {[$die yMax] - 2 * $sp_row}]
    }
  }
  set x [expr {(($x - [$sp_master getWidth] / 2) / $sp_site) * $sp_site}]
  set y [expr {($y / $sp_row) * $sp_row}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$direction eq "out"} {
    $buffer    setDoNotTouch 1
    $slice_net setDoNotTouch 1
    $port_net  setDoNotTouch 1
  }
  incr sp_made
}
if {$sp_ports == 0} {
  utl::error FLW 822 "scan_ports: no scan port leads to a slice pin"
}
global_connect
puts "scan_ports: $sp_ports slice scan wires, $sp_made new buffers for $sp_removed old ones, $sp_kept kept"

detailed_placement
