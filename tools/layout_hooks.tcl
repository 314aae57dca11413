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

# Setup repair in laypnr before detailed routing sizes all cells together,
# paths that met included (RSZ-9969), and on the 1.3 layout that swapped
# 8,992 cells to a faster threshold. Scopes: few_cells keeps the repair to
# the steps that change a few cells at a time (-few_cells); same_vt also
# keeps every cell at its threshold (-skip_vt_swap); few_same_vt does both.
proc setup_repair_options {scope} {
  switch -- $scope {
    few_cells   { return {-few_cells} }
    same_vt     { return {-skip_vt_swap} }
    few_same_vt { return {-few_cells -skip_vt_swap} }
    default     { error "setup_repair_options: unknown scope $scope" }
  }
}
