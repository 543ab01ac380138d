# ============================================================================
# synth.tcl : gatesyn synthesis of ars_slice and ars_top
# ============================================================================

lassign $argv level out_dir threads rtl_dir
if {$level ni {slice top} || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl slice|top OUT_DIR \[THREADS \[RTL_DIR\]\]"
}
if {$threads eq ""} { set threads 4 }

set root [file normalize [file join [file dirname [info script]] ..]]
if {$rtl_dir eq ""} { set rtl_dir [file join $root rtl] }
set top ars_$level
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first, so it sets the units. Each Vt adds its five groups.
if {[info exists ::env(FLOW_HOME)]} {
  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
} else {
  set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
}
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_lib $lib_dir/fakeregfile_128x64.lib
read_liberty {*}$cell_libs
if {$level eq "slice"} {
  read_liberty $macro_lib
}

# Platform bars: the smallest drive strengths, scan flops and clock gates.
# DFFHQx4 has no scan twin, and sequential cells outside LVT would leave the
# clock tree's sinks on mixed thresholds.
set clock_gate ICGx2_ASAP7_75t_L
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_ASAP7_75t_*
  *DFF*_ASAP7_75t_R  *DHL*_ASAP7_75t_R  *DLL*_ASAP7_75t_R
  *DFF*_ASAP7_75t_SL *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_SL
}
unset_dont_use [list $clock_gate ICGx1_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_files [lsort [glob -directory $rtl_dir *.sv]]
if {$level eq "top"} {
  read_rtl -top $top -ignore_assertions -blackbox ars_slice {*}$rtl_files
} else {
  read_rtl -top $top -ignore_assertions {*}$rtl_files
}

# Registers pair by name with the RTL, including constant and equal ones,
# so that the register check of sign-off can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred gates get a test enable tied low, which scan insertion moves to
# scan_en. The top's bus registers stand in stacks along the channels, and a
# gate over a whole bus was clocked about 380 ps ahead of its registers by the
# tree beneath it, which its enable path lost. A gate over at most 16 bits
# stands beside its registers.
if {$level eq "top"} {
  set_clock_gating -cells $clock_gate -min_bits 4 -max_bits 16
} else {
  set_clock_gating -cells $clock_gate -min_bits 4
}

set constraints_dir [file join $root constraints]
read_sdc -read_dir /opt/signoff [file join $constraints_dir ${top}_flow.sdc]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages [file join $out_dir stages]
write_hints [file join $out_dir stages]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist [file join $out_dir $top.v]
report_results                       > [file join $out_dir results.txt]
report_cell_usage -flat              > [file join $out_dir cells.txt]
report_estimate -path_count 20       > [file join $out_dir estimate.txt]
report_checks -path_count 50 -format end > [file join $out_dir endpoints.txt]
report_checks -path_count 5          > [file join $out_dir paths.txt]
report_results

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

# SLVT may make up at most 32% of a level's cells.
set slvt_limit 0.32
if {[info exists ::env(SLVT_LIMIT)]} { set slvt_limit $::env(SLVT_LIMIT) }
set cells [get_cells *]
set slvt 0
foreach cell $cells {
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
}
set share [expr {double($slvt) / [llength $cells]}]
puts [format "threshold mix: %d of %d cells SLVT (%.1f%%, limit %.0f%%)" $slvt [llength $cells] [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  file delete [file join $out_dir $top.v]
  error "SLVT share [format %.1f%% [expr {100 * $share}]] is over the limit"
}
