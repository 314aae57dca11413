# ============================================================================
# layout_hooks.tcl : laypnr's own options for the layout scripts
# ============================================================================

# Hold repair in laypnr also pads ends that already meet the margin, for
# coupling and variation, up to 0.6% of the area a call (RSZ-9495).
# -hold_missed_only leaves that out, so that only ends under the margin are
# padded. The layout scripts ask for it through this proc.
proc hold_repair_options {padding} {
  if {$padding} {
    return {}
  }
  return {-hold_missed_only}
}
