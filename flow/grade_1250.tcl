# ============================================================================
# grade_1250.tcl : layout settings of the 1.25 GHz grade
# ============================================================================

# Placement
set setting(place_repair_moves) "unbuffer,sizeup,swap,buffer,vt_swap"

# Clock tree
set setting(cts_max_skew)      30
set setting(memory_tap_levels) 2

# Recovery, from SLVT through LVT to RVT
set setting(recover_pairs) {SL L L R}

# Hold repair, off the valid inputs' setup paths
set setting(hold_off_inputs) {px_valid tok_valid}
