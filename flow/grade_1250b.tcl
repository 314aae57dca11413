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

# Recovery bands (plan section 10.9, runs record 018). The flow reads the
# worst setup path 7.5 ps worse than sign-off. On the recovered layouts no
# register endpoint within 40 ps of the floor read more than 11.5 ps better
# than that, relative to it, and no input path more than 18.8 ps (the
# tok_data paths); hold needed 5.3 ps. So register paths keep a 15 ps band,
# input paths 25 ps, and a swap may bring a register path to within 12 ps
# of the floor but no input path into its band. Only the cells through
# whose pins a band path runs are kept: the loads beside it are judged by
# every band endpoint's slack after each batch. A slower twin only slows
# its paths, so cells on hold paths are not kept either, and every endpoint
# in a hold band is still held to its slack.
set setting(recover_band)       15
set setting(recover_port_band)  25
set setting(recover_keep)       12
set setting(recover_port_keep)  25
set setting(recover_band_loads) 0
set setting(recover_band_sides) max
