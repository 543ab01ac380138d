# ============================================================================
# ars_top_eco.sdc : scan-output terms that the top's ECO adds to the layout SDC
# ============================================================================

# The layout SDC gives the scan outputs two functional periods (1.8 ns) from
# the launching edge. Every chain ends on a lockup latch that launches on the
# falling edge, and in shift the latch has half the 5 ns shift period less the
# 2 ns budget outside, 0.5 ns, to reach its port. Here the outputs keep that
# window within the layout's two periods: 1.8 ns less half a period less
# 0.5 ns leaves 851 ps outside. Sign-off's shift mode times these paths at
# their own 5 ns period and budget.
source /opt/signoff/sdc.tcl
set eco_core_outside [at_mean_arrival core_clk]
set eco_period       [get_property [get_clocks core_clk] period]
set eco_window       [expr {0.5 * 5000 - 0.40 * 5000}]
set eco_scan_budget  [expr {2.0 * $eco_period - 0.5 * $eco_period - $eco_window}]
set_output_delay {*}$eco_core_outside -max $eco_scan_budget [get_ports scan_out*]

# The ECO moves each top chain's output latch beside its port (the ECO hook
# of the top), so that the wire across the die comes before the latch. That
# wire then runs from a rising-edge flop to the latch, which closes on the
# next rising edge of the 5 ns shift clock, as sign-off's shift mode times
# it; the functional period of the layout SDC would hold it to 0.9 ns. These
# pins see only shift data (scan_en selects their flops' scan inputs, and
# func, capture and bist false-path the scan outputs), and the routed scan
# shift simulation clocks every chain through them.
set eco_latch_pins [get_pins -quiet scan_lockup_*_out/D]
if {[llength $eco_latch_pins]} {
  set_multicycle_path 2 -setup -to $eco_latch_pins
  set_multicycle_path 1 -hold  -to $eco_latch_pins
}
