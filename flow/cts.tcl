# ============================================================================
# cts.tcl : clock trees, repair behind them and legalization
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
source $flow_dir/scenes.tcl
read_db $build_dir/2_place.odb

set ::SIGNOFF_MODE func
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Wires and cells
# ----------------------------------------------------------------------------

# The platform prices clock wires at about 51 ohm/um. The trees are routed
# on M5 and M6, so their own values are taken.
load_wire_rc
set_wire_rc -clock -layers {M5 M6}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Setup repair at placement can take the buffer off an input port. Each
# switching input gets one back here. The clock ports feed the trees, and
# the test inputs are constant in both modes.
set block [ord::get_db_block]
set unbuffered_ports {clk_core pclk scan_en scan_mode}

foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [lsearch -exact $unbuffered_ports [$port getName]] >= 0} {
    continue
  }
  set net   [$port getNet]
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net
  puts "CTS: buffer put back on port [$port getName]"
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. Their clock pins are taken off the net here and hung on the
# nearest leaf of the register tree once it stands.
set dbu   [$block getDbUnitsPerMicron]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend memory_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# The tree builder trades skew for slack unless it is bounded. 30 ps keeps
# the registers on port paths within the allowed spread around their mean.
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  BUFx12_ASAP7_75t_R \
  -max_skew  [setting cts_max_skew 30] \
  -no_inverters

# ----------------------------------------------------------------------------
# Memory clock pins onto leaves
# ----------------------------------------------------------------------------

# Leaf buffers are those of the buffer tree from a root net that drive
# registers. Gated branches are not entered, and leaves that drive a clock
# gate are passed by, because gates are clocked early.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers {}
    set registers 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers [$iterm getInst]
      } elseif {[string match ICG* [$master getName]]} {
        incr gates
      } elseif {![$master isBlock]} {
        incr registers
      }
    }
    foreach buffer $buffers {
      set output [$buffer findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    if {$registers > 0 && $gates == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# A memory clock pin loads about as much as 50 register pins, so it gets a
# buffer of its own beside the pin. Fed from the same net as the nearest
# leaf buffer, the pin was clocked about 36 ps after the registers at SS,
# which cost some 800 hold buffers on memory inputs. The buffer is fed two
# levels further up instead, so the memories are clocked ahead of the
# registers. Their inputs keep about 50 ps of setup slack at SS.
set memory_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set memory_tap_levels [setting memory_tap_levels 2]
set index 0
foreach entry $memory_clocks {
  lassign $entry pin root_name
  set memory [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [leaf_buffers [$block findNet $root_name]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "CTS: no leaf buffer of $root_name for [$memory getName]"
  }

  set tap [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $memory_tap_levels} {incr level} {
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  set net    [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set box [$memory getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + round(0.5 * $dbu)}]
  } else {
    set x [expr {[$box xMin] - round(0.5 * $dbu) - [$memory_buffer getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %s clk by %s, beside %s %.1f um away" \
    [$memory getName] [$buffer getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
add_shift_mode $sdc_file

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------

# The parent balances its clocks to the block's mean arrival at the
# registers, so a layout that replaces another may print it here, at SS on
# placement parasitics, to compare the two trees.
proc mean_clock_arrival {clock} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"]
    if {[llength $pin] != 1 || [get_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

if {[setting clock_arrival_report 0]} {
  estimate_parasitics -placement
  foreach clock {clk_core pclk} {
    puts [format "CTS: %s mean arrival %.1f ps" $clock [mean_clock_arrival $clock]]
  }
}

# ----------------------------------------------------------------------------
# Scan order along the tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Routing repairs hold again on global routes, so this margin only keeps
# the first repair from leaving ends that barely pass.
set hold_margin [setting cts_hold_margin 5]

estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 10
set hold_off_nets [keep_hold_off [setting hold_off_inputs {}]]
if {[setting hold_off_clear 0]} {
  set hold_off_nets [clear_hold_off $hold_off_nets [setting hold_off_inputs {}]]
}
repair_hold $hold_margin
foreach net $hold_off_nets {
  $net setDoNotTouch 0
}
if {[setting hold_off_clear 0]} {
  repair_hold $hold_margin
}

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
write_stage_report $build_dir/3_cts_timing.rpt

write_db  $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
