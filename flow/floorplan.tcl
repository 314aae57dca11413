# ============================================================================
# floorplan.tcl : outline, memories, pins, taps and supply grid
# ============================================================================

# ----------------------------------------------------------------------------
# Memory placement
# ----------------------------------------------------------------------------

# One row a memory. x is the west side of the placed outline in um, and the
# edge is the core edge that the memory sits flush against. MY turns the pins
# east, R0 leaves them west. Gaps between memories are at least 16.2 um, so
# the rows between them stay long enough for taps, and the source memory's
# pin channel stays clear of the temporal window memory above it.
set macro_plan {
  u_base_bank0    0.000  north  MY
  u_base_bank1   32.940  north  MY
  u_base_bank2    0.000  south  MY
  u_base_bank3   32.940  south  MY
  u_kernel_ram   65.880  south  MY
  u_ilwin_ram0   98.820  north  MY
  u_ilwin_ram1   98.820  south  MY
  u_tpwin_ram   152.118  north  R0
  u_source_ram  195.426  south  R0
}

set pin_channel   10.0
set macro_halo     1.0
set tap_distance  25

# The outline was frozen with the RTL. Its starting utilization is reported
# and held at 52% by the floorplan check.
set core_width    252.18
set core_height   126.09

# The middle of the south edge lies under u_ilwin_ram1 and its channel, so
# the clock pin takes the nearest free stretch.
set clock_pin_x  147.0
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/pnr"}]
set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$repo_dir/build/synth/hobby_ilp.v"}]
file mkdir $build_dir

if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
} else {
  set_thread_count 4
}

source $flow_dir/platform.tcl
read_verilog $netlist
link_design hobby_ilp

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops are counted at the area of their scan twin, because the swap comes
# right after the outline and would otherwise add about two points.
set cell_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set row_count  [expr {$core_height / $row_height}]
set site_count [expr {$core_width / $site_width}]
if {abs($row_count - round($row_count)) > 1e-6 || abs($site_count - round($site_count)) > 1e-6} {
  error "Floorplan: the outline $core_width x $core_height um is not a whole number of sites and rows"
}

puts [format "Floorplan: cells %.1f um2, memories %.1f um2, core %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set core_box [$block getCoreArea]
set core_x0  [$core_box xMin]
set core_y0  [$core_box yMin]
set core_x1  [$core_box xMax]
set core_y1  [$core_box yMax]

set placed_macros {}
foreach {unit x edge orient} $macro_plan {
  set matches {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] >= 0
        && [string match "${unit}*u_macro" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "Floorplan: [llength $matches] memories match $unit, expected one"
  }
  set inst   [lindex $matches 0]
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  # Snap to sites and rows. A north memory then ends less than one row
  # below the core edge.
  set x_um [snap $x $site_width]
  if {$edge eq "north"} {
    # Eight rows (2.16 um) is a multiple of both the row and the M4 track
    # pitch, so the memory pins stay on track.
    set y_um [snap [expr {$core_height - $height}] [expr {8 * $row_height}]]
  } else {
    set y_um 0.0
  }
  $inst setOrient $orient
  $inst setLocation [expr {$core_x0 + [to_dbu $x_um]}] [expr {$core_y0 + [to_dbu $y_um]}]
  $inst setPlacementStatus FIRM
  lappend placed_macros [list $inst $orient $edge]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The pin side gets a soft blockage, which keeps the placer's logic out and
# still takes access and hold buffers. Other sides get a hard halo.
foreach entry $placed_macros {
  lassign $entry inst orient edge
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set channel [to_dbu $pin_channel]
  set halo    [to_dbu $macro_halo]

  if {$orient eq "MY" || $orient eq "R180"} {
    set channel_box [list $x1 $y0 [expr {min($x1 + $channel, $core_x1)}] $y1]
    set halo_box    [list [expr {max($x0 - $halo, $core_x0)}] $y0 $x0 $y1]
  } else {
    set channel_box [list [expr {max($x0 - $channel, $core_x0)}] $y0 $x0 $y1]
    set halo_box    [list $x1 $y0 [expr {min($x1 + $halo, $core_x1)}] $y1]
  }
  set blockage [odb::dbBlockage_create $block {*}$channel_box]
  $blockage setSoft

  if {[lindex $halo_box 0] < [lindex $halo_box 2]} {
    odb::dbBlockage_create $block {*}$halo_box
  }
  if {$edge eq "north" && $y0 - $halo > $core_y0} {
    odb::dbBlockage_create $block $x0 [expr {$y0 - $halo}] $x1 $y0
  }
  if {$edge eq "south" && $y1 + $halo < $core_y1} {
    odb::dbBlockage_create $block $x0 $y1 $x1 [expr {$y1 + $halo}]
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge stretches that a memory covers take no pins.
set pin_exclusions {}
foreach entry $placed_macros {
  lassign $entry inst orient edge
  set box [$inst getBBox]
  set from [expr {double([$box xMin] - $core_x0) / $dbu}]
  set to   [expr {double([$box xMax] - $core_x0) / $dbu}]
  if {$edge eq "north"} {
    lappend pin_exclusions -exclude [format "top:%.3f-%.3f" $from $to]
  } else {
    lappend pin_exclusions -exclude [format "bottom:%.3f-%.3f" $from $to]
  }
  if {[$box xMin] == $core_x0} {
    set low  [expr {double([$box yMin] - $core_y0) / $dbu}]
    set high [expr {double([$box yMax] - $core_y0) / $dbu}]
    lappend pin_exclusions -exclude [format "left:%.3f-%.3f" $low $high]
  }
  if {[$box xMax] == $core_x1} {
    set low  [expr {double([$box yMin] - $core_y0) / $dbu}]
    set high [expr {double([$box yMax] - $core_y0) / $dbu}]
    lappend pin_exclusions -exclude [format "right:%.3f-%.3f" $low $high]
  }
}

set west_pins  [get_ports {px_* tok_*}]
set east_pins  [get_ports {res_*}]
set south_pins [get_ports {clk_core pclk rst_core_n presetn apb_* irq scan_*}]

# A grade that replaces an earlier release takes every signal pin of that
# release's layout (PIN_SOURCE) as it stands: layer, position and size.
set pin_source [expr {[info exists ::env(PIN_SOURCE)] ? $::env(PIN_SOURCE) : ""}]

if {$pin_source eq ""} {
  set_io_pin_constraint -pin_names $west_pins  -region left:*
  set_io_pin_constraint -pin_names $east_pins  -region right:*
  set_io_pin_constraint -pin_names $south_pins -region bottom:*

  place_pin -pin_name clk_core -layer $pin_layer_vertical \
    -location [list [snap $clock_pin_x 0.048] 0] -pin_size {0.024 0.216} \
    -force_to_die_boundary

  place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    {*}$pin_exclusions
} else {
  set source [open $pin_source]
  set text [read $source]
  close $source
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_section]
      || ![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> source_dbu]} {
    error "Floorplan: no PINS section or units in $pin_source"
  }

  set copied 0
  foreach entry [lrange [split [string map {"\n    - " "\x01"} $pin_section] "\x01"] 1 end] {
    if {![regexp {^(\S+) .*USE SIGNAL} $entry -> name]} {
      continue
    }
    if {![regexp {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \).*(?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} \
            $entry -> layer x1 y1 x2 y2 x y]} {
      error "Floorplan: pin $name of $pin_source is not one north-facing shape"
    }
    set scale [expr {1.0 / $source_dbu}]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) * $scale}] [expr {($y + ($y1 + $y2) / 2.0) * $scale}]] \
      -pin_size [list [expr {($x2 - $x1) * $scale}] [expr {($y2 - $y1) * $scale}]]
    incr copied
  }
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$copied != $ports} {
    error "Floorplan: $copied signal pins copied from $pin_source for $ports ports"
  }
  puts "Floorplan: $copied pins as in $pin_source"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
write_layer_range $build_dir/1_floorplan.layers
