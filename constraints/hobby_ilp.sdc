# ============================================================================
# hobby_ilp.sdc : Hobby-ILP timing constraints, func and shift modes
# ============================================================================

# Mode (SIGNOFF_MODE), times in ps and loads in fF
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "hobby_ilp.sdc: unknown mode '$mode'"
}

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

# The grade's clk_core period comes from CORE_PERIOD_PS, 889 ps by default
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_bound $::env(CORE_PERIOD_PS)
} else {
  set core_bound 889
}

# Shift drives both clock ports from the tester clock, in phase
if {$mode eq "func"} {
  set core_period $core_bound
  set apb_period  5000
} else {
  set core_period 10000
  set apb_period  10000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================================
# Test mode
# ============================================================================

if {$mode eq "func"} {
  # Functional operation holds both test inputs low
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift opens every clock gate, selects the scan inputs of the flip-flops
  # and takes both resets from their pins past the synchronizers
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set apb_edge  [at_mean_arrival pclk]

# West edge: pixel stream and token
set west_inputs  [get_ports -filter "direction == input"  {px_* tok_*}]
set west_outputs [get_ports -filter "direction == output" {px_* tok_*}]

set_input_delay  {*}$core_edge -max 320 $west_inputs
set_input_delay  {*}$core_edge -min 0   $west_inputs
set_output_delay {*}$core_edge -max 320 $west_outputs
set_output_delay {*}$core_edge -min 0   $west_outputs

# East edge: results
set east_outputs [get_ports {res_valid res_data[*]}]

set_output_delay {*}$core_edge -max 360 $east_outputs
set_output_delay {*}$core_edge -min 0   $east_outputs

# South edge: APB and interrupt
set apb_inputs  [get_ports -filter "direction == input"  {apb_*}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_input_delay  {*}$apb_edge -max 2000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ============================================================================
# Resets and scan ports
# ============================================================================

set resets [get_ports {rst_core_n presetn}]

if {$mode eq "func"} {
  # Both resets are asynchronous and reach only the first stage of their
  # synchronizers. Each is bounded to one core period from its pin, with no
  # hold check. The zero input delay only gives the bound a start.
  set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
  set_input_delay {*}$apb_edge  0 [get_ports presetn]
  set_max_delay $core_bound -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets

  # The chains do not shift in this mode, so scan_in only has to settle and
  # scan_out is not observed. Both are bounded to one core period.
  set_input_delay  {*}$core_edge 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$core_edge 0 [get_ports {scan_out[*]}]
  set_max_delay $core_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_max_delay $core_bound -ignore_clock_latency -to   [get_ports {scan_out[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -hold -to   [get_ports {scan_out[*]}]
} else {
  # Each reset drives its domain through the scan bypass, so it is timed as
  # an input of its own clock
  set_input_delay {*}$core_edge -max 2000 [get_ports rst_core_n]
  set_input_delay {*}$core_edge -min 0    [get_ports rst_core_n]
  set_input_delay {*}$apb_edge  -max 2000 [get_ports presetn]
  set_input_delay {*}$apb_edge  -min 0    [get_ports presetn]

  set_input_delay  {*}$core_edge -max 2000 [get_ports {scan_in[*]}]
  set_input_delay  {*}$core_edge -min 0    [get_ports {scan_in[*]}]
  set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
  set_output_delay {*}$core_edge -min 0    [get_ports {scan_out[*]}]
}

# ============================================================================
# Clock domain crossings
# ============================================================================

if {$mode eq "func"} {
  # clk_core and pclk are asynchronous. Every crossing goes through a
  # synchronizer or a held-data handshake, so setup is bounded to one core
  # period from the launching register and hold is not checked.
  set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
  set_max_delay $core_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
}
