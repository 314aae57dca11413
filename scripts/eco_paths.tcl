# ============================================================================
# eco_paths.tcl : worst paths through the ECO's cells
# ============================================================================

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set layout   $::env(LAYOUT)
set spef     $::env(SPEF)
set mode     $::env(MODE)
set check    $::env(CHECK)
set report   $::env(REPORT)

if {[catch {
  set ::env(VT_LIST) {RVT LVT SLVT}
  source $repo_dir/flow/platform.tcl
  read_def $layout
  read_spef $spef
  set ::SIGNOFF_MODE     $mode
  set ::clock_tree_built 1
  read_sdc $repo_dir/constraints/hobby_ilp.sdc
} message]} {
  puts "eco_paths: FAIL reading the layout: $message"
  exit 1
}

# Every path through the changed logic passes an output of a cell that the
# ECO added, the new register's included
set changed [get_pins -of_objects [get_cells {eco_* u_apb_regs.late_crossing*}] \
  -filter "direction == output"]
if {[llength $changed] == 0} {
  puts "eco_paths: FAIL no ECO cell in $layout"
  exit 1
}

set arguments [list -path_delay $check -through $changed -group_path_count 1 -sort_by_slack]
set paths [find_timing_paths {*}$arguments]
if {[llength $paths] == 0} {
  puts "eco_paths: FAIL no $check path through the ECO's cells in $mode mode"
  exit 1
}

set slack [get_property [lindex $paths 0] slack]
set out [open $report w]
puts $out "==== ECO cells, [expr {$check eq "max" ? "setup" : "hold"}], $mode mode, $::env(CORNER), slack [format %.1f $slack] ps, [llength $changed] output pins"
close $out
report_checks {*}$arguments -fields {fanout cap slew} -digits 1 >> $report
puts "eco_paths: pass, [format %.1f $slack] ps, $report"
