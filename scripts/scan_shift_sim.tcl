# ============================================================================
# scan_shift_sim.tcl : gate-level netlist of a layout
# ============================================================================

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set layout   [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$repo_dir/build/pnr/2_place.odb"}]
set netlist  $::env(SCAN_NETLIST)

source $repo_dir/flow/platform.tcl
read_db $layout

# Physical cells
# Taps, fillers and decaps have no logic and no model for every flavour, so
# they are left out. One that touches a signal net stops the run, because
# leaving it out would change the netlist.
set physical_masters {}
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      error "Netlist: [$inst getName] ([$master getName]) is on signal net [$net getName]"
    }
  }
  lappend physical_masters [$master getName]
  incr physical_count
}
set physical_masters [lsort -unique $physical_masters]
puts "Netlist: $physical_count physical cells left out ([join $physical_masters {, }])"

if {[llength $physical_masters] > 0} {
  write_verilog -remove_cells $physical_masters $netlist
} else {
  write_verilog $netlist
}
