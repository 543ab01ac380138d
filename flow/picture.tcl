# ============================================================================
# picture.tcl : PNG of a placed level from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# At this scale the supply grid would hide the cells, so only the cells, the
# macros and the pins are drawn.
set options {
  "Nets/Signal"             false
  "Nets/Clock"              false
  "Nets/Power"              false
  "Nets/Ground"             false
  "Misc/Regions"            false
  "Misc/Instances/Pins"     false
  "Misc/Instances/Names"    true
  "Misc/Scale bar"          true
}

# The top's cells are too small to draw at the scale of its die, so a
# density map shows how they fill the channels.
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
  lappend options "Heat Maps/Placement Density" true
}

# A routed level shows its signal wires, whose gaps and crowding show where
# the channels are short of tracks.
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  lappend options "Nets/Signal" true "Misc/Instances/Names" false
}

set die   [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set arguments {}
foreach {control value} $options {
  lappend arguments -display_option [list $control $value]
}
save_image -resolution [expr {$width / 1000.0}] {*}$arguments $::env(PICTURE)
