# ============================================================================
# pdn.tcl : top power grid, bump straps to slices and channels
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Channel rails, M7 mesh and bump straps
# ----------------------------------------------------------------------------

# VDD and VSS bumps stand each on a 50 um grid, offset by half a pitch, and
# the M8 and M9 straps run under them. The M7 straps repeat every 9.4 um, so
# that a VDD and a VSS strap fall wholly inside every 10 um channel between
# columns and feed its rails.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.156 -pitch 9.40  -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 23.40 -pitch 50.00 -offset 24.2
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 23.40 -pitch 50.00 -offset 24.2

# Default via arrays from M6 up break the cut spacing of V6 to V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' supply pins are their M6 straps, reached from the M7 mesh.
define_pdn_grid -name slices -macro -cells ars_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
