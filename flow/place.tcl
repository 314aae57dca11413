# ============================================================================
# place.tcl : global and detailed placement with first repair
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
read_db $build_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Until the block's constraints exist, both clocks run at their target
# periods and the ports stay untimed.
if {[file exists $sdc_file]} {
  read_sdc $sdc_file
} else {
  puts "Place: no $sdc_file, using scratch clocks"
  create_clock -name clk_core -period 889  [get_ports clk_core]
  create_clock -name pclk     -period 5000 [get_ports pclk]
  set_clock_groups -asynchronous -group clk_core -group pclk
}

load_wire_rc
set_timing_derate -late  1.05
set_timing_derate -early 0.95

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set_routing_layers -signal $signal_layers -clock $clock_layers

set place_density [setting place_density 0.60]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 0 -pad_right 0

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Ties and electrical repair
# ----------------------------------------------------------------------------

# Every port that switches gets its own buffer beside the pin. The clock
# ports are left to the tree, and the test inputs are constants in func mode.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Port buffers are kept through every later repair
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "Place: $port_buffers port buffers kept"
estimate_parasitics -placement
repair_tie_fanout -separation 1.0 [join $tie_lo /]
repair_tie_fanout -separation 1.0 [join $tie_hi /]
repair_design

# Setup repair at placement, so that the tree and routing start near the
# period. Sizing and buffering only, unless the grade allows threshold swaps
# here too.
estimate_parasitics -placement
repair_timing -setup -sequence [setting place_repair_moves "unbuffer,sizeup,swap,buffer"] -max_passes 10

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/2_place_timing.rpt
report_worst_slack -max
report_tns
report_design_area
report_worst_slack -max                            > $report
report_worst_slack -min                           >> $report
report_tns                                        >> $report
report_design_area                                >> $report
report_checks -path_delay max -group_path_count 20 \
  -fields {slew cap fanout} -digits 1             >> $report

write_db  $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog -remove_cells $tap_master $build_dir/2_place.v
write_layer_range $build_dir/2_place.layers
