# ============================================================================
# path_report.tcl : worst paths by group on sign-off's parasitics
# ============================================================================

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set layout   $::env(LAYOUT)
set spef     $::env(SPEF)
set mode     $::env(MODE)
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
  puts "path_report: FAIL reading the layout: $message"
  exit 1
}

# ============================================================================
# Groups
# ============================================================================

set memory_inputs  {}
set memory_outputs {}
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input"} {
      if {![string match */clk [get_full_name $pin]]} {
        lappend memory_inputs $pin
      }
    } else {
      lappend memory_outputs $pin
    }
  }
}

# The worst setup and hold paths of each mode are in sign-off's own reports.
# These groups are those that its reports do not single out.
set groups [list \
  "west inputs"    max [get_ports -filter "direction == input" {px_* tok_*}] {} \
  "west outputs"   max {} [get_ports -filter "direction == output" {px_* tok_*}] \
  "east outputs"   max {} [get_ports {res_*}] \
  "APB inputs"     max [get_ports -filter "direction == input" {apb_*}] {} \
  "APB outputs"    max {} [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}] \
  "memory outputs" max $memory_outputs {} \
  "memory inputs"  max {} $memory_inputs]

# A group with no path fails the report, as does one that a mode leaves out
set out [open $report w]
set missing 0
foreach {name delay from to} $groups {
  set arguments [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $from] > 0} {
    lappend arguments -from $from
  }
  if {[llength $to] > 0} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    puts "path_report: FAIL no path for $name in $mode at $corner"
    incr missing
    continue
  }
  puts $out "==== $name, $mode mode, $corner, slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
  close $out
  report_checks {*}$arguments -fields {fanout cap slew} -digits 1 >> $report
  set out [open $report a]
}
close $out

if {$missing > 0} {
  exit 1
}
puts "path_report: pass, $report"
