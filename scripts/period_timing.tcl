# ============================================================================
# period_timing.tcl : setup and hold at one clk_core period
# ============================================================================

proc fail {reason} {
  puts "period_timing: FAIL $reason"
  exit 1
}

foreach name {CORNER MODE LAYOUT SPEF CORE_PERIOD_PS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set corner   $::env(CORNER)
set mode     $::env(MODE)
set layout   $::env(LAYOUT)
set spef     $::env(SPEF)
set period   $::env(CORE_PERIOD_PS)
set report   $::env(REPORT)

if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {![string is double -strict $period] || $period <= 0} {
  fail "$mode $corner CORE_PERIOD_PS is not a period: $period"
}
file delete $report

# ============================================================================
# Clock gate views
# ============================================================================

# Each ICG cell has a fall-only arc from CLK to GCLK with the condition
# ENA + !ENA*SE. In shift that condition is 1, and OpenSTA then switches off
# the plain arc beside it, so no rising edge would pass a clock gate. The
# sequential views are read from copies without that condition.
set view_dir [file join [file dirname [file normalize $report]] liberty]

proc gate_view {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set gates [regexp -all -line {^\s*cell\s*\(\s*ICG\S*\s*\)} $text]

  set kept {}
  set dropped 0
  set cell ""
  set pin  ""
  set fall 0
  foreach line [split $text \n] {
    regexp {^\s*cell\s*\(\s*(\S+)\s*\)} $line -> cell
    regexp {^\s*pin\s*\(\s*(\S+)\s*\)} $line -> pin
    if {[regexp {^\s*\w+\s*\(.*\)\s*\{} $line]} {
      set fall 0
    }
    if {[regexp {^\s*timing_type\s*:\s*combinational_fall\s*;} $line]} {
      set fall 1
    }
    if {$fall && $pin eq "GCLK" && [string match ICG* $cell]
        && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$gates == 0 || $dropped != $gates} {
    error "$path: $dropped conditions taken from $gates clock gates"
  }

  # Sessions side by side share the copies, so each is renamed into place
  file mkdir $::view_dir
  set copy [file join $::view_dir [file tail $path]]
  set out [open $copy.[pid] w]
  puts -nonewline $out [join $kept \n]
  close $out
  file rename -force $copy.[pid] $copy
  return $copy
}

rename ::read_liberty ::read_kit_liberty
proc ::read_liberty {path} {
  if {[string match *_SEQ_* [file tail $path]]} {
    set path [gate_view $path]
    incr ::gate_views
  }
  ::read_kit_liberty $path
}
set gate_views 0

# ============================================================================
# Layout, parasitics and constraints
# ============================================================================

if {[catch {
  set ::env(VT_LIST) {RVT LVT SLVT}
  source $repo_dir/flow/platform.tcl
  if {$gate_views != 3} {
    error "$gate_views sequential views with clock gates, expected 3"
  }
  read_def $layout
  read_spef $spef
  set ::SIGNOFF_MODE     $mode
  set ::clock_tree_built 1
  read_sdc $repo_dir/constraints/hobby_ilp.sdc
  set_operating_conditions -analysis_type on_chip_variation
} message]} {
  fail "$mode $corner reading the layout: $message"
}

# An output that drives nothing has no parasitics in the SPEF, so only
# drivers with a load or an output port count
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "$mode $corner no annotation report"
}
set bare  {}
set named 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr named
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "$mode $corner unknown driver in the annotation report: $name"
  }
  set net [$driver net]
  if {$net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend bare [get_full_name $net]
  }
}
if {$named != $listed} {
  fail "$mode $corner annotation report lists $named of $listed drivers"
}
if {[llength $bare] > 0} {
  fail "$mode $corner [llength $bare] loaded nets without parasitics in $spef, first [lindex $bare 0]"
}

# Every endpoint must have a check, so that no register is left out
with_output_to_variable coverage {
  check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $coverage] ne ""} {
  set first [lindex [split [string trim $coverage] \n] 0]
  fail "$mode $corner check_setup: $first"
}

# Shift runs clk_core from the tester clock, so only func takes the period
set core_period [get_property [get_clocks clk_core] period]
set expected [expr {$mode eq "func" ? $period : 10000}]
if {abs($core_period - $expected) > 0.01} {
  fail "$mode $corner clk_core period $core_period ps, expected $expected ps"
}

# ============================================================================
# Slack
# ============================================================================

set setup_paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
set hold_paths  [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
  fail "$mode $corner no setup or hold path in $layout"
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]
foreach value [list $setup $hold $tns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$mode $corner slack out of range: $value"
  }
}

set summary [format "%s %s setup %.1f ps hold %.1f ps tns %.1f ps" $mode $corner $setup $hold $tns]

# ============================================================================
# Report
# ============================================================================

set out [open $report w]
puts $out "==== $summary, clk_core $core_period ps"
puts $out "==== layout $layout"
puts $out "==== parasitics $spef"
close $out
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report

if {$setup < 0 || $hold < 0} {
  fail $summary
}
puts "period_timing: pass $summary"
