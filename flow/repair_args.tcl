# ============================================================================
# repair_args.tcl : the tool options that the flow's timing repairs take
# ============================================================================

# REPAIR_TIMING_ARGS comes from the tool's make include, so that options of
# one router stay out of the layout scripts.
proc repair_timing_args {} {
  if {[info exists ::env(REPAIR_TIMING_ARGS)]} {
    return $::env(REPAIR_TIMING_ARGS)
  }
  return {}
}

# HOLD_REPAIR_ARGS, from the same include, go to the ECO's hold repair only.
proc hold_repair_args {} {
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    return $::env(HOLD_REPAIR_ARGS)
  }
  return {}
}
