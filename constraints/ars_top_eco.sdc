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

# The chains' output latches get no multicycle here. With setup relaxed to
# two periods and hold brought back by one, the ECO read +12.5 ps of hold at
# chain 6's latch where sign-off's modes read -14.1 ps (run 11), so the
# repair never reached it. At one functional period the wire from a chain's
# last flop to its latch beside the port is timed tighter than shift needs,
# and its hold as sign-off times it.
