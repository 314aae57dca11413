# ============================================================================
# grade_1250b.tcl : layout settings of release 1.3
# ============================================================================

# Floorplan, placement and clock tree as release 1.2
source [file join [file dirname [info script]] grade_1250.tcl]
set setting(clock_arrival_report) 1

# Hold buffers off the valid inputs' setup paths
set setting(hold_off_clear) 1

# Hold repair with delay cells, only at ends under the margin
set setting(hold_cells)        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setting(hold_padding)      0
set setting(route_hold_margin) 15

# Recovery band: the flow read the tok_data[27] path 14.7 ps better than
# sign-off after recovery, and the worst path 7.5 ps worse before it
set setting(recover_band) 25
set setting(recover_band_sides) max
