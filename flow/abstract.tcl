# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a placed block
# ============================================================================

# The make target runs this once for each corner with CORNERS naming that
# corner alone. With several corners loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.

set view_corner $::env(CORNERS)
set stage   3_6_place_repair_timing
if {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne ""} {
  set stage $::env(ABSTRACT_SOURCE)
}
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc from it,
# which would make the top read hold at the slice about 25 ps better than
# flat timing does.
set sdc_file $::env(RESULTS_DIR)/$stage.sdc
if {![file exists $sdc_file]} {
  set sdc_file $::env(RESULTS_DIR)/3_place.sdc
}
set sdc_in  [open $sdc_file]
set sdc_out [open $::env(OBJECTS_DIR)/abstract_$view_corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $::env(OBJECTS_DIR)/abstract_$view_corner.sdc

source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -corner $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  $view_dir/$::env(DESIGN_NAME)_$view_corner.lib

# Supply pins in pieces. The block draws its current along the whole length
# of each supply strap, and the level above reaches a strap at every crossing
# of its own straps. A pin shape that runs the full strap is fed at one point,
# its middle, by the sign-off drop analysis of the level above, so the abstract
# gives each strap as SUPPLY_PIN_PIECES abutting shapes of equal length, one
# for each crossing. Only this session's copy of the database changes; the
# metal is the same, and the block's own database and DEF keep whole straps.
if {[info exists ::env(SUPPLY_PIN_PIECES)] && $::env(SUPPLY_PIN_PIECES) > 1} {
  set pieces $::env(SUPPLY_PIN_PIECES)
  set block  [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 782 "no supply pin $name to split"
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set count 0
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      # Split along the strap's length, in database units
      set horizontal [expr {($x2 - $x1) >= ($y2 - $y1)}]
      set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
      for {set i 0} {$i < $pieces} {incr i} {
        set a [expr {$i * $length / $pieces}]
        set b [expr {$i == $pieces - 1 ? $length : ($i + 1) * $length / $pieces}]
        set bpin [odb::dbBPin_create $bterm]
        if {$horizontal} {
          odb::dbBox_create $bpin $layer [expr {$x1 + $a}] $y1 [expr {$x1 + $b}] $y2
        } else {
          odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $a}] $x2 [expr {$y1 + $b}]
        }
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
    puts "abstract: $name given as $count pin shapes, $pieces to each of [llength $shapes] straps"
  }
}

write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Mean clock arrival at the block's registers, which the top's tree takes as
# the lead of the block's clock pin over its own registers.
if {[string index $stage 0] >= 4} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input && is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 781 "no register clock pin has an arrival"
  }
  set latency [open $view_dir/$::env(DESIGN_NAME)_latency_$view_corner.txt w]
  puts $latency [format "%s %.4f %d" $view_corner [expr {$total / $count}] $count]
  close $latency
}
