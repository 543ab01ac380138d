# ============================================================================
# grt_repair.tcl : the repair after global route keeps placed cells in place
# ============================================================================

# The flow's repair after global route takes the same options as the other
# repairs (repair_args.tcl): new buffers are placed, and no placed cell moves.
# It repairs setup only. On estimated clock wires the port registers' clocks
# read up to 35 ps later against the budgets' reference register than they
# do once extracted, and the hold repair put 7,588 buffers (15% of the top's
# cell area) on the ingress inputs and the slices' chain hops; hold is
# repaired on the extracted route (route_repair.tcl).
source [file join [file dirname $::env(DESIGN_CONFIG)] .. repair_args.tcl]
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args -setup {*}[repair_timing_args]
  }
}
