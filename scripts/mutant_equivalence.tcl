# ============================================================================
# mutant_equivalence.tcl : proof that a register file mutant changes no output
# ============================================================================

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set source   $::env(SOURCE)
set mutant   $::env(MUTANT)
set work     $::env(WORK)
set limit_s  [expr {[info exists ::env(PROOF_LIMIT_S)] ? $::env(PROOF_LIMIT_S) : 300}]

file mkdir $work

# The mutant's module is renamed, so that it stands beside the design
set channel [open $mutant]
set text [read $channel]
close $channel
if {[regsub {module ilp_apb_regs \(} $text {module ilp_apb_regs_mutant (} text] != 1} {
  error "mutant_equivalence: no module ilp_apb_regs in $mutant"
}
set channel [open $work/mutant.sv w]
puts -nonewline $channel $text
close $channel

# Miter
yosys read_slang --top mutant_miter $source/rtl/ilp_sync2.sv $source/rtl/ilp_clock_gate.sv \
  $source/sim/ICGx1_ASAP7_75t_R.sv $source/rtl/ilp_apb_regs.sv $work/mutant.sv $repo_dir/scripts/mutant_miter.sv
yosys prep -top mutant_miter
yosys flatten
yosys chformal -lower

# Both copies start from one state, every register at 0. Each clock is a
# free input, sampled at every step of a global clock.
yosys setundef -init -zero
yosys clk2fflogic
yosys opt -fast
yosys techmap
yosys opt -fast
yosys aigmap
yosys write_aiger -zinit $work/miter.aig

# Proof
# Only a proof counts: a failed assertion, a time-out or any other answer
# leaves the mutant unproved.
catch {exec timeout $limit_s yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove" > $work/abc.log 2>@1}
set channel [open $work/abc.log]
set log [read $channel]
close $channel
if {[regexp {Networks are equivalent} $log]} {
  set verdict "equivalent"
} elseif {[regexp -nocase {Networks are not equivalent} $log]} {
  set frame ""
  regexp {asserted in frame (\d+)} $log -> frame
  set verdict "not equivalent (an output differs in step $frame)"
} else {
  set verdict "undecided ($work/abc.log)"
}
puts "mutant_equivalence: $mutant: $verdict"
