# ============================================================================
# platform.tcl : ASAP7 views for one corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner       [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vt_list      [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "RVT"}]

set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256}

# ----------------------------------------------------------------------------
# Grade settings
# ----------------------------------------------------------------------------

# A speed grade keeps its settings in a file of its own (FLOW_SETTINGS),
# which fills the array setting. Every stage takes its default where the
# file names nothing, so a run without it builds release 1.0.
array set setting {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

proc setting {name default} {
  if {[info exists ::setting($name)]} {
    return $::setting($name)
  }
  return $default
}

# The router's own options come from a file of hooks outside the flow
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The memories have one typical view only, so their arcs are read at every
# corner and all timing through them is an estimate.
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# ----------------------------------------------------------------------------
# Cells and wires
# ----------------------------------------------------------------------------

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R
set tie_lo      {TIELOx1_ASAP7_75t_R L}
set tie_hi      {TIEHIx1_ASAP7_75t_R H}

# Signals stay at or below M7, because M8 and M9 carry the supply.
set signal_layers M2-M7
set clock_layers  M4-M7

proc load_wire_rc {} {
  source $::platform_dir/setRC.tcl

  # The kit gives the two top layers no resistance. Values from the
  # extraction rules, needed by any drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# DEF holds no layer range, so the range that the database took is written
# beside the layout for the floorplan check.
proc write_layer_range {path} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set out [open $path w]
  foreach {kind low high} [list \
      signal [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
      clock  [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
    puts $out "$kind [[$tech findRoutingLayer $low] getName] [[$tech findRoutingLayer $high] getName]"
  }
  close $out
}
