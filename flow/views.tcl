# ============================================================================
# views.tcl : final netlist, abstract, parasitics and constraints
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/pnr"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$repo_dir/build/views"}]
set sdc_file  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$repo_dir/constraints/hobby_ilp.sdc"}]
file mkdir $views_dir

if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
} else {
  set_thread_count 4
}

source $flow_dir/platform.tcl
read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------

write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views_dir/hobby_ilp.v
write_abstract_lef -bloat_occupied_layers $views_dir/hobby_ilp.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $views_dir/hobby_ilp.spef
read_spef  $views_dir/hobby_ilp.spef

# ----------------------------------------------------------------------------
# Constraints and timing
# ----------------------------------------------------------------------------

# The constraints are read only now, because the port budgets take their
# reference register from the clock arrivals, which need the extracted wires.
# write_sdc then gives every budget as a plain number against that register,
# so the file sources nothing and needs no helper procs.
set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $sdc_file

write_sdc -map_hpins $views_dir/hobby_ilp.sdc

report_worst_slack -max
report_worst_slack -min
report_tns
