# ============================================================================
# grt_repair.tcl : the repair after global route keeps placed cells in place
# ============================================================================

# The flow's repair after global route takes the same options as the other
# repairs (repair_args.tcl): new buffers are placed, and no placed cell moves.
source [file join [file dirname $::env(DESIGN_CONFIG)] .. repair_args.tcl]
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args {*}[repair_timing_args]
  }
}
