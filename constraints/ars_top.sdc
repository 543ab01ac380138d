# ============================================================================
# ars_top.sdc : top clocks, crossings, margins and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tck      -period 20000        [get_ports tck]

# cfg_clk is core_clk through the divider's clock gate. The gate is found by
# query because synthesis may flatten its hierarchy with either separator.
set divider_gate {}
foreach cell [get_cells -quiet -hierarchical *u_icg] {
  if {[string match *u_clk_div*u_gate*u_icg [get_full_name $cell]]} {
    lappend divider_gate $cell
  }
}
if {[llength $divider_gate] != 1} {
  error "ars_top.sdc: expected one clock gate u_clk_div/u_gate/u_icg, found [llength $divider_gate]"
}
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges $cfg_edges $divider_output

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The macro has a typical view only, so its arcs carry twice the margin. At
# the top it is timed only where a flat run reads the slices' netlists.
set macro_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macro_cells]} {
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late  -cell_delay 1.10 $macro_cells
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]
set tck_outside  [at_mean_arrival tck]

# In shift every data port has 40% of the shift period outside.
set shift_budget [expr {0.40 * $core_period}]

# Ingress streams, west edge
set ingress_inputs  [get_ports {ing0_valid ing0_flit* ing1_valid ing1_flit*}]
set ingress_outputs [get_ports {ing0_ready ing1_ready}]
set ingress_budget  [expr {$mode eq "shift" ? $shift_budget : 450}]
set_input_delay  {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay  {*}$core_outside -min 0               $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0               $ingress_outputs

# Egress stream, east edge
set egress_inputs  [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_block*}]
set egress_budget  [expr {$mode eq "shift" ? $shift_budget : 360}]
set_input_delay  {*}$core_outside -max $egress_budget $egress_inputs
set_input_delay  {*}$core_outside -min 0              $egress_inputs
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0              $egress_outputs

# Configuration port on cfg_clk, south edge, with half the cfg_clk period
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set axi_budget  [expr {$mode eq "shift" ? $shift_budget : $core_period}]
set_input_delay  {*}$cfg_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$cfg_outside -min 0           $axi_inputs
set_output_delay {*}$cfg_outside -max $axi_budget $axi_outputs
set_output_delay {*}$cfg_outside -min 0           $axi_outputs

# Divider phase on core_clk, south edge
set phase_output [get_ports cfg_phase]
set phase_budget [expr {$mode eq "shift" ? $shift_budget : 0.5 * $core_period}]
set_output_delay {*}$core_outside -max $phase_budget $phase_output
set_output_delay {*}$core_outside -min 0             $phase_output

# TAP on tck, south edge. tdo changes on the falling edge and is taken on
# the next rising edge outside.
set tap_inputs  [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_en}]
set tap_budget  [expr {0.40 * 20000}]
set_input_delay  {*}$tck_outside -max $tap_budget $tap_inputs
set_input_delay  {*}$tck_outside -min 0           $tap_inputs
set_output_delay {*}$tck_outside -max $tap_budget $tap_outputs
set_output_delay {*}$tck_outside -min 0           $tap_outputs

# Scan and test control on core_clk, south edge
set test_inputs  [get_ports {test_mode scan_en}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_budget  $shift_budget
if {$mode eq "flow"} {
  # The layout flow times the test ports within one core_clk period, so that
  # the scan_en tree is built and hold is repaired on every shift path.
  # Sign-off holds them to the shift budget in its shift mode.
  set scan_budget 0
}
set_input_delay  {*}$core_outside -max $scan_budget [concat $test_inputs $scan_inputs]
set_input_delay  {*}$core_outside -min 0            [concat $test_inputs $scan_inputs]
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0            $scan_outputs

if {$mode eq "flow"} {
  # test_mode is held by case analysis in all four sign-off modes, so none of
  # its paths is timed there. In one functional period it cannot reach the
  # slices' test_mode pins, and placement spent about 10,000 buffers on it.
  set_false_path -from [get_ports test_mode]

  # Scan shifts at the 5 ns shift period, where sign-off leaves these paths
  # 3 ns inside the top. Two functional periods (1.8 ns) stay tighter. The
  # paths to cfg_clk registers keep one period: in shift cfg_clk follows
  # core_clk, so they have one shift period, not two.
  set scan_starts [concat [get_ports scan_en] $scan_inputs]
  set_multicycle_path 2 -setup -from $scan_starts -to [get_clocks core_clk]
  set_multicycle_path 1 -hold  -from $scan_starts -to [get_clocks core_clk]
  set_multicycle_path 2 -setup -to $scan_outputs
  set_multicycle_path 1 -hold  -to $scan_outputs
}

if {$mode in {func capture bist}} {
  # Scan data moves only while scan_en is 1, which these modes hold at 0. The
  # chains end in lockup latches that launch on the falling edge, so they have
  # no at-speed path to the scan outputs.
  set_false_path -from $scan_inputs
  set_false_path -to   $scan_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and cfg_rst_n enter two-stage synchronizers on core_clk, which take
# any arrival. trst_n enters no synchronizer and acts on the TAP's
# asynchronous resets, and tms is 1 at its release, so the TAP stays in
# Test-Logic-Reset whatever the release's timing. Each is bounded to one
# core_clk period, and hold is not timed on any of them.
set reset_inputs [get_ports {rst_n cfg_rst_n trst_n}]
set_max_delay 900 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between tck and core_clk
# ----------------------------------------------------------------------------

# The TAP's BIST start enters a two-stage synchronizer on core_clk, and the
# BIST done flag one on tck. Each first stage is bounded to one core_clk
# period, and hold is not timed because the synchronizer takes any arrival.
set start_sync [get_cells -hierarchical *u_mbist_ctrl*u_start_sync*meta*]
set done_sync  [get_cells -hierarchical *u_tap*u_done_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from [get_clocks tck] -to $start_sync
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to $done_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks core_clk] -to $done_sync

# The fail bits are stable from before done rises until the next start, and
# the TAP captures them only once its synchronized done is 1.
set fail_bits [get_cells -hierarchical *u_mbist_ctrl*fail_return*]
set_max_delay 900 -ignore_clock_latency -from $fail_bits -to [get_clocks tck]
set_false_path -hold -from $fail_bits -to [get_clocks tck]
