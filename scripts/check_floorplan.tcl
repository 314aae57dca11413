# ============================================================================
# check_floorplan.tcl : floorplan rules on a placed layout
# ============================================================================

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

set outline_width      252.18
set outline_height     126.09
set target_utilization 52.0
set utilization_margin  0.5
set aspect_ratio        2.0
set aspect_margin       0.0001
set channel_width      10.0
set top_signal_layer    7

# Memory, master, edge and orientation as the plan gives them.
set expected_macros {
  u_base_bank0  fakeram_256x64   north  MY
  u_base_bank1  fakeram_256x64   north  MY
  u_base_bank2  fakeram_256x64   south  MY
  u_base_bank3  fakeram_256x64   south  MY
  u_kernel_ram  fakeram7_128x64  south  MY
  u_ilwin_ram0  fakeram7_64x256  north  MY
  u_ilwin_ram1  fakeram7_64x256  south  MY
  u_tpwin_ram   fakeram7_64x256  north  R0
  u_source_ram  fakeram_256x128  south  R0
}

set expected_pins {
  west   M4  {px_* tok_*}
  east   M4  {res_*}
  south  M5  {clk_core pclk rst_core_n presetn apb_* irq scan_*}
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set repo_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/pnr"}]
set layout    [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/2_place.def"}]
set layout_dir [file dirname $layout]
set floorplan [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$layout_dir/1_floorplan.def"}]
# A routed layout has no layer file of its own, so it can name the one that
# the router was set up from
set layer_file [expr {[info exists ::env(LAYER_FILE)] ? $::env(LAYER_FILE) : "[file rootname $layout].layers"}]

set failures 0
proc fail {item detail} {
  puts "FAIL $item: $detail"
  incr ::failures
}
proc pass {item detail} {
  puts "pass $item: $detail"
}

# Anything that stops the reading counts as a failure.
if {[catch {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$master.lef
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
} message]} {
  puts "FAIL input: $message"
  exit 1
}

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  break
}
if {$site_width == 0} {
  fail rows "the layout has no rows"
  exit 1
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is frozen: die and core must both be exactly the given size
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set detail [format "die %.3f x %.3f um, core %.3f x %.3f um, frozen at %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height $outline_width $outline_height]
set outline_ok 1
foreach size [list $die_width $core_width] {
  if {abs($size - $outline_width) > 0.5 / $dbu} {
    set outline_ok 0
  }
}
foreach size [list $die_height $core_height] {
  if {abs($size - $outline_height) > 0.5 / $dbu} {
    set outline_ok 0
  }
}
if {$outline_ok} {
  pass outline $detail
} else {
  fail outline $detail
}

set ratio [expr {$core_width / $core_height}]
if {abs($ratio / $aspect_ratio - 1.0) > $aspect_margin} {
  fail aspect [format "core ratio %.5f, %.1f:1 expected" $ratio $aspect_ratio]
} else {
  pass aspect [format "core ratio %.5f" $ratio]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

# Read from the floorplan's DEF as text, because one session holds one
# layout. Taps and end caps are left out.
proc floorplan_utilization {path} {
  set in [open $path r]
  set inside 0
  set declared -1
  set seen 0
  set area 0.0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      incr seen
      set master [$::db findMaster $master_name]
      if {$master eq "NULL"} {
        close $in
        error "unknown master $master_name of $name"
      }
      if {[$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $in
  if {$declared < 0 || $seen != $declared} {
    error "read $seen of $declared components"
  }
  return $area
}

if {[catch {floorplan_utilization $floorplan} area]} {
  fail utilization "$floorplan: $area"
} else {
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  set detail [format "%.2f %% at the floorplan (%s)" $utilization [file tail $floorplan]]
  if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail utilization $detail
  } else {
    pass utilization $detail
  }
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

proc covered {x y rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [expr {[llength $expected_macros] / 4}]} {
  fail macros "$macro_count memories in the layout"
}

foreach {unit master_name edge orient} $expected_macros {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [string match "${unit}*u_macro" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail macro:$unit "[llength $matches] instances of $master_name"
    continue
  }
  set inst [lindex $matches 0]
  set box  [$inst getBBox]
  set problems {}

  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], planned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0
      || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend problems [format "origin (%.3f, %.3f) off the site grid" [um [$box xMin]] [um [$box yMin]]]
  }
  if {$edge eq "south" && [$box yMin] != [$core yMin]} {
    lappend problems "not on the south edge"
  }
  # North memories sit within eight rows of the top, the grid that keeps
  # their M4 pins on track
  if {$edge eq "north" && [$core yMax] - [$box yMax] >= 8 * $row_height} {
    lappend problems "not on the north edge"
  }

  # Pin side from the placed pins themselves
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
  }
  if {$west > 0 && $east > 0 || $west + $east == 0} {
    lappend problems "pins on both or neither side ($west west, $east east)"
  } else {
    set channel [expr {round($channel_width * $dbu)}]
    if {$west > 0} {
      set band [list [expr {max([$box xMin] - $channel, [$core xMin])}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set band [list [$box xMax] [$box yMin] [expr {min([$box xMax] + $channel, [$core xMax])}] [$box yMax]]
    }
    lassign $band x0 y0 x1 y1
    set step [expr {$dbu / 4}]
    set holes 0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
        if {![covered $x $y $keepouts]} {
          incr holes
        }
      }
    }
    if {$holes > 0 || $x1 - $x0 < $channel && $x1 != [$core xMax] && $x0 != [$core xMin]} {
      lappend problems "pin channel open at $holes points"
    }
  }

  if {[llength $problems] > 0} {
    fail macro:$unit [join $problems ", "]
  } else {
    pass macro:$unit [format "%s at (%.3f, %.3f), %s edge" $orient [um [$box xMin]] [um [$box yMin]] $edge]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {edge layer patterns} $expected_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        set want_layer $layer
      }
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name has no planned edge"
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      switch $side {
        west  {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        east  {set on_edge [expr {[$box xMax] == [$die xMax]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$on_edge || $layer ne $want_layer} {
        lappend misplaced [format "%s on %s at (%.3f, %.3f), planned %s edge on %s" \
          $name $layer [um [$box xMin]] [um [$box yMin]] $side $want_layer]
      }
    }
  }
  if {$shapes == 0} {
    lappend misplaced "$name has no pin shape"
  }
  incr checked
}
if {[llength $misplaced] > 0} {
  fail pins "[llength $misplaced] wrong: [join [lrange $misplaced 0 9] {; }]"
} else {
  pass pins "$checked signal pins on their edges"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {[file extension $layout] eq ".odb"} {
  set low  [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  set source "database"
} elseif {[catch {
    set in [open $layer_file r]
    set text [read $in]
    close $in
    if {![regexp -line {^signal\s+M(\d)\s+M(\d)\s*$} $text -> low high]} {
      error "no signal line"
    }
  } message]} {
  set low  0
  set high 99
  set source "$layer_file: $message"
} else {
  set source [file tail $layer_file]
}

# The decoder's layer changes at a path, a junction or a via, and a via
# leaves it on the layer that it reaches
set high_shapes 0
set decoder [odb::dbWireDecoder]
set layer_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $layer_opcodes && [[$decoder getLayer] getRoutingLevel] > $top_signal_layer} {
      incr high_shapes
    }
  }
}
if {$low < 1 || $high > $top_signal_layer || $high_shapes > 0} {
  fail routing_layers "signal M$low to M$high ($source), $high_shapes wire shapes above M$top_signal_layer"
} else {
  pass routing_layers "signal M$low to M$high ($source)"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set plain {}
set scan 0
set open_enable 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  } elseif {[string match SDF* $master_name]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr open_enable
    }
  }
}
if {[llength $plain] > 0 || $scan == 0 || $open_enable > 0} {
  fail scan "$scan scan flops, $open_enable with SE open, [llength $plain] plain: [join [lrange $plain 0 4] {; }]"
} else {
  pass scan "$scan scan flops, no plain flop"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from its scan_in port to its scan_out port through
# buffers, inverters and the lockup latch, counting flops on the way. The
# eight chains must differ by at most one flop.
set chain_count   8
set chain_lengths {}

# The next scan input, or the chain's scan_out net, reached from a net
# through buffers, inverters and latches alone
proc next_scan_net {net out_net depth} {
  if {[$net getName] eq [$out_net getName]} {
    return [list port $net]
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [[$inst findITerm QN] getNet]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|DLL|DHL)} $master]
        || [[$iterm getMTerm] getName] ni {A D}} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_scan_net [$output getNet] $out_net [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out  [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    fail chains "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net     [$port getNet]
  set flops   0
  set reached 0
  while {$flops <= 100000} {
    set found [next_scan_net $net [$out getNet] 0]
    if {[llength $found] == 0} {
      break
    }
    lassign $found kind net
    if {$kind eq "port"} {
      set reached 1
      break
    }
    incr flops
  }
  if {!$reached} {
    fail chains "chain $chain does not reach scan_out\[$chain\] after $flops flops"
  }
  lappend chain_lengths $flops
}
if {[llength $chain_lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest  [tcl::mathfunc::max {*}$chain_lengths]
  if {$longest - $shortest > 1} {
    fail chains "lengths $chain_lengths differ by more than one flop"
  } else {
    pass chains "lengths $chain_lengths"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
