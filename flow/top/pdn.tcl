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

# VDD and VSS bumps stand on one 50 um grid, alternating along its rows and
# columns, so the bumps of one net are 70.7 um apart. The M7 straps repeat
# every 9.4 um, so that a VDD and a VSS strap fall wholly
# inside every 10 um channel between columns and feed its rails.
#
# M8 and M9 carry no signal, so they are nearly solid: straps of 1.76 um (the
# deck allows 2.0 at most) with 1.04 um between them, VDD and VSS alternating,
# each net every 5.6 um. A bump's pad covers two or three of its net's M9
# straps, and no M7 strap runs more than 2.8 um to an M8 strap of its net,
# so the M7 straps carry the slices' current only a few um sideways.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.156 -pitch 9.40 -offset 1.0

# The mesh gives each of the west and east margins one strap of each net,
# which leaves the margin's registers on its far side up to 9 um of M1 and
# M2 rail from their VSS (west) or VDD (east) strap. One more strap of that
# net stands next to those registers: beside the slices in the west margin
# and beside the die edge in the east margin.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 400 -offset 9.2 -number_of_straps 1 -nets VSS
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 400 -offset 352.6 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer M8 -width 1.760 -spacing 1.040 -pitch 5.60 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.760 -spacing 1.040 -pitch 5.60 -offset 1.0

# Default via arrays from M6 up break the cut spacing of V6 to V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
# Six rows of cuts at each M7 to M8 crossing and eight by eight at each M8 to
# M9 crossing pass a crossing's share of the current (about 0.2 mA) with well
# under 0.1 mV, and keep the layout's via count small.
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 8 -max_columns 8

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' supply pins are their M6 straps, reached from M7 straps of
# their own, which take the place of the top mesh's over each slice. The
# sign-off drop analysis feeds a block's current into each of its supply
# pin shapes at the shape's middle. A strap given as one shape would be fed
# only on the slice's vertical centre line, so the slice's abstract gives
# each strap as 11 shapes, one for each crossing of these M7 straps
# (flow/abstract.tcl). The straps stand in VSS and VDD pairs 0.3 um
# apart, every 9.4 um as in the mesh, with one pair astride the centre line
# (each strap's middle 0.422 um from it): offset 4.85 um from the slice's
# west edge, as (104.544 / 2 - 0.422) modulo 9.4. No pair stands over a
# boundary between two pin shapes (multiples of 9.504 um).
define_pdn_grid -name slices -macro -cells ars_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.300 -pitch 9.40 -offset 4.85
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078 -max_rows 6
