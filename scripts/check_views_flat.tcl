# ============================================================================
# check_views_flat.tcl : block timing from the views' netlist and SPEF
# ============================================================================

set repo_dir  [file dirname [file dirname [file normalize [info script]]]]
set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(WORK_DIR)
set results   $work_dir/flat_$::env(CORNER).tsv
file delete -force $results

if {[catch {
  source $repo_dir/flow/platform.tcl
  read_verilog $views_dir/hobby_ilp.v
  link_design hobby_ilp
  read_spef $views_dir/hobby_ilp.spef
} message]} {
  puts "check_views: cannot read the netlist and SPEF: $message"
  exit 1
}

# The markers let the caller take every message of the SDC read as a fault
puts "check_views: sdc begin"
if {[catch {read_sdc $views_dir/hobby_ilp.sdc} message]} {
  puts "check_views: sdc error: $message"
}
puts "check_views: sdc end"

set out [open $results w]

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

puts $out "worst\tmax\t[sta::worst_slack_cmd max]"
puts $out "worst\tmin\t[sta::worst_slack_cmd min]"

# ----------------------------------------------------------------------------
# Unannotated drivers
# ----------------------------------------------------------------------------

# Outputs that drive nothing (unused sums, memory bits) carry no parasitics,
# so only drivers whose net has a load are counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set loaded 0
set floating 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts $out "unknown\t$name"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $loads] > 0} {
    incr loaded
    puts $out "unannotated\t$name"
  } else {
    incr floating
  }
}
puts $out "annotation\t$loaded\t$floating"

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Memories are no sinks of the tree. Each register counts midway between its
# early and late arrival.
set block [ord::get_db_block]
foreach clock {clk_core pclk} {
  set count 0
  set total 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [$block findInst [get_full_name [$pin instance]]]
    if {$instance ne "NULL" && [[$instance getMaster] isBlock]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  puts $out "arrival\t$clock\t$count\t[expr {$count ? $total / $count : 0.0}]"
}

close $out
puts "check_views: flat $::env(CORNER) done"
