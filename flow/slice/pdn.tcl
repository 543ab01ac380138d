# ============================================================================
# pdn.tcl : slice power grid, M1 rails to M6 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The M6 straps are the slice's supply pins. The top lands its M7 straps on
# them, so they run the full width of the slice.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 1.230 -pitch 2.70  -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.80 -offset 2.70

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 straps across their full width. M5 straps
# over each macro join them to the slice's M6 straps. Each macro draws about
# 14 mA, so the straps stand every 0.54 um, one of each supply per 1.08 um.
# At a 2.16 um step the drop at the macros was 0.86%, at this one 0.48%.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macro -macro -cells $macro_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid macro -layer M5 -width 0.120 -spacing 0.420 -pitch 1.08 -offset 0.54

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
