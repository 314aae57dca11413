# ============================================================================
# scan_reorder.tcl : scan chains ordered again along the clock tree
# ============================================================================

# Sourced by cts.tcl once the tree stands and its arrivals are timed. Each
# chain keeps its flops, its head and its last flop. In between, the flops
# that share a leaf of the tree follow each other, so that a shift hop sees
# no skew but the leaf's own, and from one leaf the chain goes on to the
# nearby leaf whose clock comes no later, where there is one. A hop into a
# later leaf is what asks for hold buffers in shift.

set reorder_in       $build_dir/scan_chains.txt
set reorder_out      $build_dir/3_scan_chains.txt
set link_distance    [expr {20 * $dbu}]
set arrival_slack    3.0
set skew_weight      [expr {5.0 * $dbu}]
set link_buffer_cell BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chain_file [open $reorder_in]
gets $chain_file header
array unset chain_lines
while {[gets $chain_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position clock cell name
  lappend chain_lines($chain) [list $position $clock $cell $name]
}
close $chain_file

proc flop_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "Scan reorder: no clock arrival at [$inst getName]"
  }
  return $arrival
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc gap {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ----------------------------------------------------------------------------
# Unhooking a scan input
# ----------------------------------------------------------------------------

# Buffers left without a load once a scan input is taken off their net are
# removed, back to the flop or latch that fed them.
proc drop_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    [$driver findITerm Y] disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    incr ::reorder_removed
    set net $input
  }
}

proc link_net {previous} {
  if {[string match DLL* [[$previous getMaster] getName]]} {
    return [[$previous findITerm Q] getNet]
  }
  set net [[$previous findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_link_[$previous getName]"]
    [$previous findITerm QN] connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# New order of each chain
# ----------------------------------------------------------------------------

set reorder_removed 0
set reorder_added   0
set hops_later      0
set hops_later_old  0
set out [open $reorder_out w]
puts $out $header

foreach chain [lsort -integer [array names chain_lines]] {
  set entries $chain_lines($chain)
  set insts   [lmap entry $entries {$block findInst [lindex $entry 3]}]
  foreach inst $insts entry $entries {
    if {$inst eq "NULL"} {
      error "Scan reorder: [lindex $entry 3] is gone"
    }
  }

  # Head: the pclk flops and the lockup latch stay, as does the first
  # clk_core flop behind them, whose scan input the port or latch feeds.
  set first_core 0
  foreach entry $entries {
    if {[lindex $entry 1] eq "clk_core" && [lindex $entry 0] ne "-"} {
      break
    }
    incr first_core
  }
  if {[string match "*stage1*" [[lindex $insts $first_core] getName]]} {
    incr first_core
  }

  # Units: a synchronizer's first stage keeps its second stage behind it
  set units {}
  set index [expr {$first_core + 1}]
  set last_index [expr {[llength $insts] - 1}]
  while {$index < $last_index} {
    set inst [lindex $insts $index]
    set members [list $inst]
    if {[string match "*stage1*" [$inst getName]] && $index + 1 < $last_index} {
      lappend members [lindex $insts [incr index]]
    }
    lappend units $members
    incr index
  }
  set tail [lindex $insts $last_index]
  if {[string match "*stage2*" [$tail getName]] && [llength [lindex $units end]] == 1
      && [string match "*stage1*" [[lindex $units end 0] getName]]} {
    set units [lrange $units 0 end-1]
    set tail_units [list [lindex $insts [expr {$last_index - 1}]] $tail]
  } else {
    set tail_units [list $tail]
  }

  # Leaves, with the mean place of their units
  array unset by_leaf
  array unset leaf_arrival
  array unset leaf_x
  array unset leaf_y
  foreach unit $units {
    set leaf [leaf_of [lindex $unit 0]]
    lappend by_leaf($leaf) $unit
    set leaf_arrival($leaf) [flop_arrival [lindex $unit 0]]
  }
  foreach leaf [array names by_leaf] {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $by_leaf($leaf) {
      lassign [[lindex $unit 0] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf_x($leaf) [expr {$sum_x / [llength $by_leaf($leaf)]}]
    set leaf_y($leaf) [expr {$sum_y / [llength $by_leaf($leaf)]}]
  }

  # From the current flop, the next leaf is the one whose middle is
  # closest, with a later clock priced as distance. Inside a leaf the
  # nearest unit follows.
  set order [lrange $insts 0 $first_core]
  set current [lindex $insts $first_core]
  set current_arrival [flop_arrival $current]
  set leaf [leaf_of $current]
  if {![info exists by_leaf($leaf)]} {
    set leaf ""
  }
  while {[array size by_leaf] > 0} {
    if {$leaf eq "" || ![info exists by_leaf($leaf)]} {
      set best ""
      lassign [$current getLocation] x y
      foreach candidate [array names by_leaf] {
        set nearest [expr {abs($leaf_x($candidate) - $x) + abs($leaf_y($candidate) - $y)}]
        set later [expr {max(0.0, $leaf_arrival($candidate) - $current_arrival - $arrival_slack)}]
        set cost [expr {$nearest + $skew_weight * $later}]
        if {$best eq "" || $cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      set leaf $best
    }
    set pick 0
    set pick_gap 1e18
    set position 0
    foreach unit $by_leaf($leaf) {
      set distance [gap $current [lindex $unit 0]]
      if {$distance < $pick_gap} {
        set pick $position
        set pick_gap $distance
      }
      incr position
    }
    set unit [lindex $by_leaf($leaf) $pick]
    set by_leaf($leaf) [lreplace $by_leaf($leaf) $pick $pick]
    if {[llength $by_leaf($leaf)] == 0} {
      unset by_leaf($leaf)
    }
    lappend order {*}$unit
    set current [lindex $unit end]
    set current_arrival [flop_arrival $current]
  }
  lappend order {*}$tail_units

  # Hops into a later clock, before and after
  foreach {list counter} [list $insts hops_later_old $order hops_later] {
    for {set position [expr {$first_core + 1}]} {$position < [llength $list]} {incr position} {
      set from [lindex $list [expr {$position - 1}]]
      set to   [lindex $list $position]
      if {[flop_arrival $to] - [flop_arrival $from] > $arrival_slack} {
        incr $counter
      }
    }
  }

  # Stitch behind the first clk_core flop
  foreach inst [lrange $order [expr {$first_core + 1}] end] {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    drop_unloaded_buffers $net
  }
  for {set position [expr {$first_core + 1}]} {$position < [llength $order]} {incr position} {
    set previous [lindex $order [expr {$position - 1}]]
    set inst     [lindex $order $position]
    set link     [link_net $previous]
    if {[gap $previous $inst] > $link_distance} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $link_buffer_cell] "scan_link_buffer_${chain}_$position"]
      lassign [$previous getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $link
      set link [odb::dbNet_create $block "scan_link_buffer_${chain}_${position}_out"]
      [$buffer findITerm Y] connect $link
      incr reorder_added
    }
    [$inst findITerm SI] connect $link
  }

  set position 0
  foreach inst $order {
    set cell [[$inst getMaster] getName]
    if {[string match DLL* $cell]} {
      puts $out [format "%-6d %-9s %-9s %-18s %s" $chain - pclk $cell [$inst getName]]
    } else {
      set clock [lindex [lindex $entries [lsearch -exact $insts $inst]] 1]
      puts $out [format "%-6d %-9d %-9s %-18s %s" $chain $position $clock $cell [$inst getName]]
      incr position
    }
  }
}
close $out

puts "Scan reorder: hops into a later clock $hops_later_old before, $hops_later after;\
 $reorder_removed scan buffers removed, $reorder_added added"
