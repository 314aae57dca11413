# ============================================================================
# grade_1250b.tcl : layout settings of release 1.3
# ============================================================================

# Floorplan and placement as release 1.2
source [file join [file dirname [info script]] grade_1250.tcl]

# Hold buffers off the valid inputs' setup paths
set setting(hold_off_clear) 1

# Delay cells for hold repair
set setting(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
