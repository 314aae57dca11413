# ============================================================================
# eco.tcl : release 1.1 functional ECO on the routed 1.0 block
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set repo_dir     [file dirname $flow_dir]
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/eco/pnr"}]
set sdc_file     [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$repo_dir/constraints/hobby_ilp.sdc"}]
set start_layout $::env(START_LAYOUT)
set start_chains $::env(START_CHAINS)

if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
} else {
  set_thread_count 4
}

source $flow_dir/platform.tcl
source $flow_dir/scenes.tcl

# A rerun can go on from the routed ECO database (ECO_FROM=route), with the
# change record that the first run left beside it
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "start"}]
if {$eco_from ni {start route}} {
  error "ECO: ECO_FROM must be start or route, not $eco_from"
}
if {$eco_from eq "route"} {
  read_db $build_dir/eco_4_route.odb
} else {
  read_db $start_layout
}

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $sdc_file
add_shift_mode $sdc_file

load_wire_rc
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global routing as the routing stage set it up
set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3-M7 0.25

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Fillers of the routing stage, for the gaps that the new cells leave
set fillers {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# ----------------------------------------------------------------------------
# Change record
# ----------------------------------------------------------------------------

# Every cell added or removed, pin moved to another net and net whose wires
# are rerouted is kept here for the report and a later rerun
set record_file    $build_dir/eco_record.tcl
set added          {}
set removed        {}
set rewired        {}
set touched        {}
set hold_cells     {}
set global_figures {}
set violations     0

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

proc save_record {} {
  set out [open $::record_file w]
  foreach name {added removed rewired touched hold_cells global_figures violations} {
    puts $out [list set ::$name [set ::$name]]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Signals by query
# ----------------------------------------------------------------------------

# Registers by their RTL name; synthesis adds its cell kind after a '$'
array set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set rtl_name [string map {\\ ""} [regsub {\$.*$} [$inst getName] ""]]
    lappend registers($rtl_name) $inst
  }
}

proc register {name} {
  if {![info exists ::registers($name)] || [llength $::registers($name)] != 1} {
    error "ECO: no single register $name"
  }
  return [lindex $::registers($name) 0]
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every net that carries a signal through buffers and inverters, each with
# its polarity. Scan buffers are left out, so that no logic hangs on a chain.
proc signal_nets {net polarity} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} $master] || [string match scan_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set next [expr {[string match INV* $master] ? !$polarity : $polarity}]
      lappend found {*}[signal_nets $output $next]
    }
  }
  return $found
}

proc net_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
  }
  return $best
}

# The net nearest to (x, y) that carries a signal with the given polarity.
# Where none does, an inverter is added beside the nearest one of the other.
proc signal_near {label root root_polarity polarity x y} {
  set best ""
  set other ""
  foreach entry [signal_nets $root $root_polarity] {
    lassign $entry net net_polarity
    set distance [net_distance $net $x $y]
    if {$net_polarity == $polarity} {
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    } elseif {$other eq "" || $distance < $other_distance} {
      set other $net
      set other_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }
  return [add_cell $label INVx1_ASAP7_75t_R [list A $other]]
}

# A register's value (polarity 1) or its complement (0), from its QN
proc value {name polarity x y} {
  set inst [register $name]
  set label [string trim [regsub -all {[^A-Za-z0-9]+} [string map {u_apb_regs. ""} $name] _] _]
  return [signal_near eco_$label [pin_net $inst QN] 0 $polarity $x $y]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A new cell with its inputs given as pin and net, and its output on a new
# net named after it. Net and cell names must differ, or the netlist that
# is written cannot be read back.
proc add_cell {name master inputs} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  foreach {pin net} $inputs {
    connect [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $::block ${name}_out]
  connect [$inst findITerm Y] $net
  lappend ::added $name
  return $net
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [connect $iterm $net]
  lappend ::rewired [list [$inst getName]/$pin [$old getName] [$net getName]]
}

# A register's D pin takes the gate's output; the gate takes the old next
# state on the given pin
proc extend_next_state {register_name name master old_pin inputs} {
  set inst [register $register_name]
  set net  [add_cell $name $master [concat [list $old_pin [pin_net $inst D]] $inputs]]
  rewire $inst D $net
  return $net
}

# The first gate of a register's next-state logic, behind the hold buffers
# on its D pin
proc next_state_logic {inst} {
  set net [pin_net $inst D]
  while {1} {
    set logic [[driver_of $net] getInst]
    if {![string match hold* [$logic getName]]} {
      return $logic
    }
    set net [pin_net $logic A]
  }
}

# The input pins of a gate that carry a register's value, either polarity
proc pins_carrying {logic register_name} {
  set carried {}
  foreach entry [signal_nets [pin_net [register $register_name] QN] 0] {
    dict set carried [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set pins {}
  foreach iterm [$logic getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $carried [[$iterm getNet] getName]]} {
      lappend pins [list $iterm [dict get $carried [[$iterm getNet] getName]]]
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Placement in free row space
# ----------------------------------------------------------------------------

# Free space is a run of filler cells in a row. Each new cell takes the
# nearest run that fits it, next to the cells it connects, and the fillers
# under it are removed; nothing else moves.
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}

proc read_free_space {} {
  array unset ::row_fillers
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend ::row_fillers($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
  }
  array unset ::row_free
  foreach y [array names ::row_fillers] {
    set runs {}
    foreach entry [lsort -integer -index 0 $::row_fillers($y)] {
      lassign $entry start end
      if {[llength $runs] > 0 && [lindex $runs end 1] == $start} {
        lset runs end 1 $end
      } else {
        lappend runs [list $start $end]
      }
    }
    set ::row_free($y) $runs
  }
}

# Each signal net of the new cell counts as the mean place of its other
# cells, clock and wide nets aside, and the cell aims at the median of
# those, which keeps it beside the register it feeds rather than halfway
# along a long input wire
proc target_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      lappend xs [expr {$sum_x / $count}]
      lappend ys [expr {$sum_y / $count}]
    }
  }
  if {[llength $xs] == 0} {
    error "ECO: [$inst getName] connects no placed cell"
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
}

proc place_cell {inst {target ""}} {
  if {$target eq ""} {
    set target [target_of $inst]
  }
  lassign $target target_x target_y
  set width  [[$inst getMaster] getWidth]
  set search [expr {20 * $::dbu}]
  set best ""
  foreach y [array names ::row_free] {
    set row_cost [expr {abs($y - $target_y)}]
    if {$row_cost > $search} {
      continue
    }
    # A cell starts where a filler starts, so that fewer fillers are cut
    foreach run $::row_free($y) {
      lassign $run start end
      if {$end - $start < $width} {
        continue
      }
      foreach entry $::row_fillers($y) {
        set x [lindex $entry 0]
        if {$x < $start || $x + $width > $end} {
          continue
        }
        set cost [expr {abs($x - $target_x) + $row_cost}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free row space within 20 um of [$inst getName]"
  }
  lassign $best x y
  set end [expr {$x + $width}]

  set kept {}
  foreach entry $::row_fillers($y) {
    lassign $entry start stop filler
    if {$stop > $x && $start < $end} {
      lassign [$filler getLocation] filler_x filler_y
      lappend ::removed [list [$filler getName] [[$filler getMaster] getName] $filler_x $filler_y]
      odb::dbInst_destroy $filler
    } else {
      lappend kept $entry
    }
  }
  set ::row_fillers($y) $kept
  set runs {}
  foreach run $::row_free($y) {
    lassign $run start stop
    if {$stop <= $x || $start >= $end} {
      lappend runs $run
      continue
    }
    if {$start < $x} {
      lappend runs [list $start $x]
    }
    if {$stop > $end} {
      lappend runs [list $end $stop]
    }
  }
  set ::row_free($y) $runs

  $inst setOrient [[dict get $::rows $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The existing cells are locked while the legalizer checks the new ones
proc legalize {names} {
  set new {}
  foreach name $names {
    dict set new $name 1
  }
  set status {}
  foreach inst [$::block getInsts] {
    if {![dict exists $new [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set before {}
  foreach name $names {
    dict set before $name [[$::block findInst $name] getLocation]
  }
  detailed_placement
  dict for {name placement} $status {
    [$::block findInst $name] setPlacementStatus $placement
  }
  foreach name $names {
    if {[[$::block findInst $name] getLocation] ne [dict get $before $name]} {
      error "ECO: legalization moved $name off the fillers that were removed for it"
    }
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Timing of the changed logic
# ----------------------------------------------------------------------------

# Every path through the changed logic passes an output of a new cell, or
# ends at the scan input of the crossing register
proc changed_paths {side scene} {
  set paths {}
  foreach name $::added {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {[$iterm isOutputSignal]} {
        lappend paths {*}[find_timing_paths -path_delay $side -scenes $scene -through $pin \
                            -group_path_count 1 -endpoint_path_count 1]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend paths {*}[find_timing_paths -path_delay $side -scenes $scene -to $pin \
                            -group_path_count 1 -endpoint_path_count 1]
      }
    }
  }
  return $paths
}

proc worst_changed_path {side scene} {
  set worst ""
  foreach path [changed_paths $side $scene] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set timing_checks {
  setup SS       max
  setup SS_shift max
  setup FF       max
  setup FF_shift max
  hold  FF       min
  hold  FF_shift min
  hold  SS       min
  hold  SS_shift min
}

proc changed_slacks {label} {
  set figures {}
  set ::changed_misses {}
  foreach {check scene side} $::timing_checks {
    set path [worst_changed_path $side $scene]
    if {$path eq ""} {
      set line [format "%-14s %-6s %-9s no path" $label $check $scene]
      lappend ::changed_misses "$check $scene has no path"
    } else {
      if {[get_property $path slack] < 0} {
        lappend ::changed_misses "$check $scene"
      }
      set line [format "%-14s %-6s %-9s %8.1f ps  %s -> %s" $label $check $scene [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts "ECO: $line"
    lappend figures $line
  }
  return $figures
}

# ----------------------------------------------------------------------------
# Hold on the new paths
# ----------------------------------------------------------------------------

# Hold read on global routes came out up to 3 ps better than on extracted
# routes, and the flow's extracted hold up to 6.5 ps better than sign-off's
# (runs record 006), so the new paths keep the routing stage's 10 ps.
set hold_margin 10
set hold_scenes {FF FF_shift SS SS_shift}
set hold_limit  30

# A buffer goes on the first input of a new cell along the worst path, so
# that only new paths slow down, or on its endpoint where the path has none
proc hold_pin {path} {
  set first ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set split [string last / $name]
    if {$split < 0} {
      continue
    }
    set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {[$iterm isInputSignal] && [lsearch -exact $::added [$inst getName]] >= 0
        && [[$iterm getMTerm] getName] ne "CLK"} {
      return $iterm
    }
    set first $iterm
  }
  return $first
}

proc repair_changed_hold {} {
  set inserted {}
  while {[llength $::hold_cells] < $::hold_limit} {
    set worst ""
    foreach scene $::hold_scenes {
      set path [worst_changed_path min $scene]
      if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
        set worst $path
      }
    }
    if {$worst eq "" || [get_property $worst slack] >= $::hold_margin} {
      break
    }
    set iterm [hold_pin $worst]
    set name  eco_hold_[expr {[llength $::hold_cells] + 1}]
    set net   [add_cell $name BUFx2_ASAP7_75t_R [list A [$iterm getNet]]]
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $net
    place_cell [$::block findInst $name] [[$iterm getInst] getLocation]
    lappend ::hold_cells $name
    lappend inserted $name
    puts [format "ECO: %s on %s/%s, hold %.1f ps" $name [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [get_property $worst slack]]
  }
  if {[llength $::hold_cells] >= $::hold_limit} {
    error "ECO: hold on the new paths not met with $::hold_limit buffers"
  }
  return $inserted
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# The touched nets lose their wires and are routed anew; all other wires stay
proc destroy_touched_wires {} {
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {$eco_from eq "start"} {

# Edits are followed by the global router from here on, so that it reroutes
# every net they touch
global_route -start_incremental

# ----------------------------------------------------------------------------
# clk_core: status flags
# ----------------------------------------------------------------------------

lassign [[register u_apb_regs.err_token] getLocation] core_x core_y

set core_reset_n [signal_near eco_core_reset_n [pin_net [instance u_core_reset.u_bypass] Y] 1 0 $core_x $core_y]

# A STATUS_CLR taken in this cycle
set status_seen [add_cell eco_status_clear_seen NOR3x1_ASAP7_75t_R [list \
  A [value u_apb_regs.u_status_request_sync.stage2 0 $core_x $core_y] \
  B [value u_apb_regs.status_armed 0 $core_x $core_y] \
  C [value u_apb_regs.status_payload_clear 0 $core_x $core_y]]]
set status_clear_n [add_cell eco_status_clear_n NAND2x1_ASAP7_75t_R [list \
  A $status_seen \
  B [value u_apb_regs.status_ack 0 $core_x $core_y]]]
set status_clear [add_cell eco_status_clear INVx1_ASAP7_75t_R [list A $status_clear_n]]

# An event sets its flag whatever the clear does. The old logic goes on to
# keep the flag until a clear, but its event pin takes the flag itself: the
# event then reaches D through the new gate alone, not also through the
# hold buffers ahead of D, which left late_flag 37 ps of setup slack.
foreach {flag event} {
  err_token  u_window_ctrl.ev_err_token
  err_word   u_window_ctrl.ev_err_word
  late_flag  u_result.ev_late
} {
  set inst [register u_apb_regs.$flag]
  lassign [$inst getLocation] x y
  set logic [next_state_logic $inst]
  set event_pins [pins_carrying $logic $event]
  if {[llength $event_pins] != 1} {
    error "ECO: [llength $event_pins] pins of [$logic getName] carry $event, one expected"
  }
  lassign [lindex $event_pins 0] event_pin polarity
  rewire $logic [[$event_pin getMTerm] getName] [value u_apb_regs.$flag $polarity $x $y]

  extend_next_state u_apb_regs.$flag eco_${flag}_next AO21x1_ASAP7_75t_R B [list \
    A1 [value $event 1 $x $y] \
    A2 $core_reset_n]
}

# A clear of the count in the cycle of a late event leaves it at one
lassign [[register {u_apb_regs.late_count[0]}] getLocation] x y
set count_restart [add_cell eco_late_count_restart NOR2x1_ASAP7_75t_R [list \
  A $status_clear_n \
  B [value {u_apb_regs.status_payload_bits[3]} 0 $x $y]]]
extend_next_state {u_apb_regs.late_count[0]} eco_late_count_next AO31x2_ASAP7_75t_R B [list \
  A1 $count_restart \
  A2 [value u_result.ev_late 1 $x $y] \
  A3 $core_reset_n]

# The snapshot takes the flags on a clear as well
foreach {bit flag} {2 err_token 3 err_word 4 late_flag} {
  set name "u_apb_regs.status_snapshot\[$bit\]"
  lassign [[register $name] getLocation] x y
  extend_next_state $name eco_status_snapshot_${bit}_next AO22x1_ASAP7_75t_R B2 [list \
    A1 $status_clear \
    A2 [value u_apb_regs.$flag 1 $x $y] \
    B1 $status_clear_n]
}

# ----------------------------------------------------------------------------
# clk_core: late flag crossing register
# ----------------------------------------------------------------------------

# The crossing register trails late_flag by one cycle, on the same clock
# leaf and scan enable, and feeds the late synchronizer in its place
set late_flag [register u_apb_regs.late_flag]
lassign [$late_flag getLocation] x y
set crossing_name {u_apb_regs.late_crossing$_SDFF_PP0_}
set crossing [odb::dbInst_create $block [$late_flag getMaster] $crossing_name]
lappend added $crossing_name
connect [$crossing findITerm D] [add_cell eco_late_crossing_next AND2x2_ASAP7_75t_R [list \
  A [value u_apb_regs.late_flag 1 $x $y] \
  B $core_reset_n]]
connect [$crossing findITerm CLK] [pin_net $late_flag CLK]
connect [$crossing findITerm SE]  [pin_net $late_flag SE]
set crossing_qn [odb::dbNet_create $block eco_late_crossing_qn]
connect [$crossing findITerm QN] $crossing_qn

# The one pin of the first stage's D logic that carries late_flag moves to
# the crossing register, with the same polarity
set stage1_logic [next_state_logic [register u_apb_regs.u_late_sync.stage1]]
set flag_pins [pins_carrying $stage1_logic u_apb_regs.late_flag]
if {[llength $flag_pins] != 1} {
  error "ECO: [llength $flag_pins] pins of [$stage1_logic getName] carry late_flag, one expected"
}
lassign [lindex $flag_pins 0] flag_pin polarity
if {$polarity == 0} {
  set crossing_net $crossing_qn
} else {
  set crossing_net [add_cell eco_late_crossing INVx1_ASAP7_75t_R [list A $crossing_qn]]
}
rewire $stage1_logic [[$flag_pin getMTerm] getName] $crossing_net

# ----------------------------------------------------------------------------
# pclk: levels and interrupts around a STATUS_CLR
# ----------------------------------------------------------------------------

lassign [[register {u_apb_regs.irq_status[1]}] getLocation] apb_x apb_y

set apb_reset_n [signal_near eco_apb_reset_n [pin_net [instance u_apb_reset.u_bypass] Y] 1 0 $apb_x $apb_y]

# The clear's handshake ends: payload clear, request withdrawn, acknowledge seen
set clear_acked [add_cell eco_status_clear_acked NOR2x1_ASAP7_75t_R [list \
  A [value u_apb_regs.status_payload_clear 0 $apb_x $apb_y] \
  B [value u_apb_regs.u_status_ack_sync.stage2 0 $apb_x $apb_y]]]
set status_tail [add_cell eco_status_tail AND2x2_ASAP7_75t_R [list \
  A $clear_acked \
  B [value u_apb_regs.status_request 0 $apb_x $apb_y]]]

# The clear removed every error flag that the snapshot found set
set error_cleared [add_cell eco_error_cleared AOI22x1_ASAP7_75t_R [list \
  A1 [value {u_apb_regs.status_payload_bits[0]} 0 $apb_x $apb_y] \
  A2 [value {u_apb_regs.status_snapshot[2]} 1 $apb_x $apb_y] \
  B1 [value {u_apb_regs.status_payload_bits[1]} 0 $apb_x $apb_y] \
  B2 [value {u_apb_regs.status_snapshot[3]} 1 $apb_x $apb_y]]]
set late_cleared [value {u_apb_regs.status_payload_bits[2]} 1 $apb_x $apb_y]

# The synchronized levels read low from the clear until the handshake ends.
# Their loads take the QN side, so the new levels go there in complement;
# the scan inputs stay on the registers' own nets.
foreach {level sync cleared} [list \
  error u_apb_regs.u_error_sync.stage2 $error_cleared \
  late  u_apb_regs.u_late_sync.stage2  $late_cleared] {
  set seen_n [pin_net [register $sync] QN]
  set level_n [add_cell eco_${level}_level_n AO21x1_ASAP7_75t_R [list \
    A1 $status_tail \
    A2 $cleared \
    B  $seen_n]]
  foreach iterm [$seen_n getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getName] eq "eco_${level}_level_n"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      error "ECO: [$inst getName] buffers the $level level, its loads are not known"
    }
    rewire $inst [[$iterm getMTerm] getName] $level_n
  }
}

# A STATUS_CLR read completes this cycle (status_done, with the payload
# clear, warm synchronizers and no APB reset)
set bus_waiting [add_cell eco_status_done_bus AND4x1_ASAP7_75t_R [list \
  A [signal_near eco_psel [[$block findBTerm apb_psel] getNet] 1 1 $apb_x $apb_y] \
  B [signal_near eco_penable [[$block findBTerm apb_penable] getNet] 1 1 $apb_x $apb_y] \
  C [value u_apb_regs.pready_q 0 $apb_x $apb_y] \
  D [value u_apb_regs.u_core_reset_sync.stage2 0 $apb_x $apb_y]]]
set status_waiting [add_cell eco_status_done_operation NOR3x1_ASAP7_75t_R [list \
  A [value u_apb_regs.op_status 0 $apb_x $apb_y] \
  B [value u_apb_regs.status_request 0 $apb_x $apb_y] \
  C [value {u_apb_regs.apb_warm[2]} 0 $apb_x $apb_y]]]
set status_done [add_cell eco_status_done AND4x1_ASAP7_75t_R [list \
  A $bus_waiting \
  B $status_waiting \
  C $clear_acked \
  D $apb_reset_n]]

# An event that rose before the clear but was not yet seen sets its
# interrupt when the clear completes
set error_flagged [add_cell eco_error_flagged NAND2x1_ASAP7_75t_R [list \
  A [value {u_apb_regs.status_snapshot[2]} 0 $apb_x $apb_y] \
  B [value {u_apb_regs.status_snapshot[3]} 0 $apb_x $apb_y]]]
set error_unseen [add_cell eco_error_unseen AND4x1_ASAP7_75t_R [list \
  A $status_done \
  B $error_cleared \
  C $error_flagged \
  D [value u_apb_regs.error_seen_q 0 $apb_x $apb_y]]]
extend_next_state {u_apb_regs.irq_status[1]} eco_irq_error_next OR2x2_ASAP7_75t_R A [list B $error_unseen]

set late_unseen [add_cell eco_late_unseen AND4x1_ASAP7_75t_R [list \
  A $status_done \
  B $late_cleared \
  C [value {u_apb_regs.status_snapshot[4]} 1 $apb_x $apb_y] \
  D [value u_apb_regs.late_seen_q 0 $apb_x $apb_y]]]
extend_next_state {u_apb_regs.irq_status[2]} eco_irq_late_next OR2x2_ASAP7_75t_R A [list B $late_unseen]

puts "ECO: [llength $added] cells added, [llength $rewired] pins rewired"
save_record
write_db $build_dir/eco_1_logic.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The crossing register goes beside late_flag, whose clock leaf it shares
read_free_space
place_cell $crossing [$late_flag getLocation]
foreach name $added {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    place_cell $inst
  }
}
legalize $added
global_connect

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The crossing register joins a chain of the shorter length behind the
# nearest clk_core flop, so that the chains stay within one flop of each
# other. Synchronizer pairs stay together.
set chain_file [open $start_chains]
gets $chain_file chain_header
set chain_entries {}
while {[gets $chain_file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend chain_entries [regexp -all -inline {\S+} $line]
  }
}
close $chain_file

set chain_length {}
foreach entry $chain_entries {
  if {[lindex $entry 1] ne "-"} {
    dict incr chain_length [lindex $entry 0]
  }
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]

lassign [$crossing getLocation] crossing_x crossing_y
set best ""
for {set index 0} {$index < [llength $chain_entries] - 1} {incr index} {
  lassign [lindex $chain_entries $index] chain position clock cell name
  lassign [lindex $chain_entries [expr {$index + 1}]] next_chain next_position next_clock
  if {[dict get $chain_length $chain] != $shortest || $next_chain != $chain || $clock ne "clk_core"
      || $next_clock ne "clk_core" || $position eq "-" || [string match *stage1* $name]} {
    continue
  }
  lassign [[instance $name] getLocation] x y
  set distance [expr {abs($x - $crossing_x) + abs($y - $crossing_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $index
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "ECO: no clk_core flop to join in a chain of $shortest flops"
}
set scan_previous [instance [lindex $chain_entries $best 4]]
set scan_next     [instance [lindex $chain_entries [expr {$best + 1}] 4]]
set scan_chain    [lindex $chain_entries $best 0]
connect [$crossing findITerm SI] [pin_net $scan_next SI]
rewire $scan_next SI $crossing_qn
puts [format "ECO: crossing register joins chain %d behind %s, %.1f um away" \
  $scan_chain [$scan_previous getName] [expr {$best_distance / double($dbu)}]]

set chain_entries [linsert $chain_entries [expr {$best + 1}] \
  [list $scan_chain 0 clk_core [[$crossing getMaster] getName] $crossing_name]]
set out [open $build_dir/3_scan_chains.txt w]
puts $out $chain_header
set position 0
set previous_chain ""
foreach entry $chain_entries {
  lassign $entry chain old_position clock cell name
  if {$chain ne $previous_chain} {
    set position 0
    set previous_chain $chain
  }
  if {$old_position eq "-"} {
    puts $out [format "%-6d %-9s %-9s %-18s %s" $chain - $clock $cell $name]
  } else {
    puts $out [format "%-6d %-9d %-9s %-18s %s" $chain $position $clock $cell $name]
    incr position
  }
}
close $out

save_record
write_db $build_dir/eco_2_place.odb

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

destroy_touched_wires
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

estimate_parasitics -global_routing
set global_figures [changed_slacks "global route"]

global_route -start_incremental
set inserted [repair_changed_hold]
if {[llength $inserted] > 0} {
  legalize $inserted
  global_connect
}
destroy_touched_wires
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion_hold.rpt
if {[llength $inserted] > 0} {
  estimate_parasitics -global_routing
  lappend global_figures {*}[changed_slacks "hold repaired"]
}

save_record
write_db $build_dir/eco_3_global.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc $build_dir/eco_route_drc.rpt \
  -verbose 1

if {[file exists $build_dir/eco_route_drc.rpt]} {
  set drc_report [open $build_dir/eco_route_drc.rpt]
  foreach line [split [read $drc_report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc_report
}
puts "ECO: $violations violations after detailed routing"

save_record
write_db $build_dir/eco_4_route.odb

}

source $record_file

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement -prefix FILLER_ECO_ $fillers
check_placement -verbose
global_connect

set refilled {}
foreach inst [$block getInsts] {
  if {[string match FILLER_ECO_* [$inst getName]]} {
    lappend refilled [$inst getName]
  }
}

# The DEF goes out ahead of extraction, which drops the router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set final_figures [changed_slacks "extracted"]
write_stage_report $build_dir/6_eco_timing.rpt

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set out [open $build_dir/eco_changes.txt w]
puts $out "Release 1.1 ECO on [file tail $start_layout]"
puts $out ""
puts $out "Cells added: [expr {[llength $added] + [llength $refilled]}]\
  ([llength $added] logic and register cells, of which [llength $hold_cells] hold buffers, and [llength $refilled] fillers)"
puts $out [format "  %-40s %-22s %10s %10s %s" cell master x_um y_um orient]
foreach name [concat $added $refilled] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $out [format "  %-40s %-22s %10s %10s %s" $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
}
puts $out ""
puts $out "Cells removed: [llength $removed] (fillers under the new cells)"
foreach entry $removed {
  lassign $entry name master x y
  puts $out [format "  %-40s %-22s %10s %10s" $name $master [um $x] [um $y]]
}
puts $out ""

# Pins of new cells move too, when a hold buffer goes in ahead of them
foreach {title owners} {
  "Connections changed on existing cells" existing
  "Connections of new cells moved behind hold buffers" new
} {
  set lines {}
  foreach entry $rewired {
    lassign $entry pin old new
    set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {([lsearch -exact $added $owner] < 0) == ($owners eq "existing")} {
      lappend lines [format "  %-52s %-24s -> %s" $pin $old $new]
    }
  }
  puts $out "$title: [llength $lines]"
  puts $out [join $lines "\n"]
  puts $out ""
}
puts $out "Pins of the added cells"
foreach name $added {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $out "  $name: [join $pins {, }]"
}
puts $out ""
puts $out "Nets rerouted: [dict size $touched] (nets whose wires were destroyed; the router may move others)"
foreach name [lsort [dict keys $touched]] {
  puts $out "  $name"
}
puts $out ""
puts $out "Worst slack of the paths through the changed logic"
foreach line [concat $global_figures $final_figures] {
  puts $out "  $line"
}
puts $out ""
puts $out "Violations left by detailed routing: $violations"
close $out

report_checks -path_delay max -scenes SS -format slack_only
report_checks -path_delay min -scenes FF -format slack_only

# The outputs stay for a look, but a miss on the changed logic stops the build
if {[llength $changed_misses] > 0} {
  error "ECO: paths through the changed logic miss after extraction: [join $changed_misses {, }]"
}
