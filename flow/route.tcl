# ============================================================================
# route.tcl : global and detailed routing, fill and final database
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/pnr"}]
set sdc_file  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$repo_dir/constraints/hobby_ilp.sdc"}]

if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
} else {
  set_thread_count 4
}

source $flow_dir/platform.tcl
source $flow_dir/scenes.tcl
read_db $build_dir/3_cts.odb

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $sdc_file
add_shift_mode $sdc_file

load_wire_rc
set_wire_rc -clock -layers {M5 M6}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold read on global routes came out up to 3 ps better than on the
# extracted routes, and the flow's extracted hold up to 6.5 ps better than
# sign-off's at a few memory inputs (runs record 006), hence 10 ps.
set hold_margin [setting route_hold_margin 10]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals stop at M7. global_route fails on any overflow left, which ends
# the stage before detailed routing.
set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3-M7 0.25

global_route \
  -guide_file $build_dir/route.guide \
  -congestion_report_file $build_dir/4_congestion.rpt \
  -congestion_iterations 100 \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts [format "Route: global routes, setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# The repair runs whenever the hold margin is not kept
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  repair_design
  repair_setup_on_routes $dont_use_cells
  set hold_off_nets [keep_hold_off [setting hold_off_inputs {}]]
  if {[setting hold_off_clear 0]} {
    set hold_off_nets [clear_hold_off $hold_off_nets [setting hold_off_inputs {}]]
  }
  repair_hold $hold_margin
  foreach net $hold_off_nets {
    $net setDoNotTouch 0
  }
  if {[setting hold_off_clear 0]} {
    repair_hold $hold_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/4_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts [format "Route: after repair, setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
write_hold_slacks $build_dir/4_hold_slack

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc $build_dir/4_route_drc.rpt \
  -verbose 1

set violations 0
if {[file exists $build_dir/4_route_drc.rpt]} {
  set drc_report [open $build_dir/4_route_drc.rpt]
  foreach line [split [read $drc_report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc_report
}
puts "Route: $violations violations after detailed routing"

write_db  $build_dir/4_route.odb
write_def $build_dir/4_route.def

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells alone: the decap cells carry M1 shapes, which may break
# spacing to wires that were routed without them.
set fillers {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# The DEF goes out ahead of extraction, which drops the router's patches.
write_db  $build_dir/5_fill.odb
write_def $build_dir/5_fill.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

write_stage_report $build_dir/5_fill_timing.rpt
