# ============================================================================
# check_views_parent.tcl : the block's Liberty view timed in a parent
# ============================================================================

set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(WORK_DIR)
set corner    $::env(CORNER)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The parent holds only the block and the driving cell of its ports
if {[catch {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
  read_liberty $views_dir/hobby_ilp_$corner.lib
  read_verilog $work_dir/parent.v
  link_design hobby_ilp_parent
} message]} {
  puts "check_views: cannot read the parent: $message"
  exit 1
}

puts "check_views: sdc begin"
if {[catch {read_sdc $work_dir/parent_$corner.sdc} message]} {
  puts "check_views: sdc error: $message"
}
puts "check_views: sdc end"

# ----------------------------------------------------------------------------
# Worst path of each port group
# ----------------------------------------------------------------------------

# requests.tsv: name, path type (max or min), then the block pins (inputs)
# or parent ports (outputs) that end the paths
set requests [open $work_dir/requests.tsv]
while {[gets $requests line] >= 0} {
  set fields [split $line "\t"]
  lassign $fields name path_delay kind
  set names [lrange $fields 3 end]
  if {$kind eq "pins"} {
    set ends [get_pins $names]
  } else {
    set ends [get_ports $names]
  }
  report_checks -path_delay $path_delay -to $ends -format json -digits 4 \
    > $work_dir/parent_${corner}_$name.json
}
close $requests

# ----------------------------------------------------------------------------
# Clock at the block's pins
# ----------------------------------------------------------------------------

set out [open $work_dir/parent_clocks_$corner.tsv w]
foreach clock {clk_core pclk} {
  set pin [get_pins u_block/$clock]
  puts $out [join [list $clock \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]] "\t"]
}
close $out
puts "check_views: parent $corner done"
