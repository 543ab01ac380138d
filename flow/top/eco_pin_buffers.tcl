# ============================================================================
# eco_pin_buffers.tcl : a buffer at each far-driving slice scan output
# ============================================================================

# The slices' scan outputs that pass through the top to its scan_out ports
# are driven by the slice's own output cell, whose timing view gives its
# delay by the load. Where the placement put the first top buffer far from
# the pin, the slice drove the whole wire: in run 09, u_slice4/scan_out[16]
# drove 32.7 fF to a buffer 60 um away (464 ps out of the slice), and shift
# missed setup at scan_out[102] by 281.6 ps at SS. Here each slice output pin
# that matches ECO_PIN_BUFFER_PINS and whose nearest load stands more than
# ECO_PIN_BUFFER_REACH um from it gets a buffer at the pin, which then drives
# the loads. Sourced by eco_repair.tcl after the other hooks; returns its
# cells and nets in ::eco_hook_insts and ::eco_hook_nets.
#
# The top's flow runs this hook only with TOP_ECO_PIN_BUFFERS = 1 (flow/top.mk):
# in run 09 it took shift at scan_out[102] from -281.6 to -60.6 ps at SS,
# but the ECO's repair after it left buffers driving up to 110.7 fF over the
# slices and setup -474.9 ps at SS (the run 09 record).

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set patterns $::env(ECO_PIN_BUFFER_PINS)
set reach    [expr {$::env(ECO_PIN_BUFFER_REACH) * $dbu}]
set master   BUFx4_ASAP7_75t_R
if {![info exists ::eco_hook_nets]} {
  set ::eco_hook_nets [dict create]
}
if {![info exists ::eco_hook_insts]} {
  set ::eco_hook_insts {}
}

proc eco_pin_name {iterm} {
  return [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set buffered 0
set looked   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] ne "ars_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    set net [$iterm getNet]
    if {!$matched || $net eq "NULL"} {
      continue
    }
    incr looked
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    set nearest -1
    foreach load [$net getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} {
        continue
      }
      lappend loads [get_pins [eco_pin_name $load]]
      set lbox [[$load getInst] getBBox]
      set distance [expr {abs(([$lbox xMin] + [$lbox xMax]) / 2 - $px) + abs(([$lbox yMin] + [$lbox yMax]) / 2 - $py)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {[llength [$net getBTerms]] > 0 || [llength $loads] == 0 || $nearest <= $reach} {
      continue
    }
    set stem "eco_pin_buf_${buffered}_"
    set made [insert_buffer -buffer_cell $master -load_pins $loads \
      -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
      -buffer_name $stem -net_name "${stem}net"]
    if {[catch {$made getName} made_name]} {
      set made_name [get_full_name $made]
    }
    set buffer [$block findInst $made_name]
    if {$buffer eq "NULL"} {
      utl::error FLW 806 "eco_pin_buffers: the buffer $stem was not made"
    }
    lappend ::eco_hook_insts $buffer
    foreach bterm_iterm [$buffer getITerms] {
      set bnet [$bterm_iterm getNet]
      if {$bnet ne "NULL" && [$bnet getSigType] eq "SIGNAL"} {
        dict set ::eco_hook_nets [$bnet getName] $bnet
      }
    }
    puts [format "eco: %s/%s drove a load %.1f um away; %s now stands at the pin" \
      [$inst getName] $name [ord::dbu_to_microns $nearest] [$buffer getName]]
    incr buffered
  }
}
if {$looked == 0} {
  utl::error FLW 807 "eco_pin_buffers: no slice output matches ECO_PIN_BUFFER_PINS ($patterns)"
}
puts "eco: $buffered of $looked slice outputs buffered at their pins"
