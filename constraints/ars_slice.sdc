# ============================================================================
# ars_slice.sdc : slice clock, margins and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The macro has a typical view only, so its arcs carry twice the margin.
set macro_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Timing views are written without the clock port's driver, which the
# characterization would otherwise add to every arc of the view.
if {![info exists ::env(ARS_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The top owns 75% of the period at every boundary register, and in shift
# every data port has 40% of the shift period outside.
if {$mode eq "shift"} {
  set budget [expr {0.40 * $core_period}]
} else {
  set budget [expr {0.75 * $core_period}]
}

# Reset, ingress chain and exchange, row tie, egress chain and grant,
# configuration bus and BIST start. The egress chain inputs pass one
# multiplexer before the chain register, the ingress chain's destination pins
# reach the stage's clock gate through one OR, and the exchange pins load the
# merge point's exchange entry. north_row is tied at the top and is timed as
# any other input.
set engine_inputs [get_ports {rst_n flit_in_* cross_in_* north_row chain_in_valid chain_in_block* out_grant cfg_req cfg_write cfg_address* cfg_wdata* bist_start}]
set_input_delay {*}$outside -max $budget $engine_inputs
set_input_delay {*}$outside -min 0       $engine_inputs

# Ingress chain, exchange and credits, egress chain and request,
# configuration answer and BIST status
set engine_outputs [get_ports {flit_out_* cross_out_* in_credit_* chain_out_valid chain_out_block* out_request cfg_ack cfg_error cfg_rdata* bist_done bist_fail*}]
set_output_delay {*}$outside -max $budget $engine_outputs
set_output_delay {*}$outside -min 0       $engine_outputs

# Test control
set test_inputs  [get_ports {test_mode scan_en}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$mode eq "flow"} {
  # The layout flow times the test ports within one core_clk period, so that
  # the scan_en tree is built and hold is repaired on every shift path.
  # Sign-off holds them to the shift budget in its shift mode.
  set budget 0
}
set_input_delay  {*}$outside -max $budget [concat $test_inputs $scan_inputs]
set_input_delay  {*}$outside -min 0       [concat $test_inputs $scan_inputs]
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0       $scan_outputs

if {$mode in {func capture bist}} {
  # Scan data moves only while scan_en is 1, which these modes hold at 0. The
  # chain ends in a lockup latch that launches on the falling edge, so it has
  # no at-speed path to the scan outputs.
  set_false_path -from $scan_inputs
  set_false_path -to   $scan_outputs
}
