# ============================================================================
# utilization.tcl : cell and memory area over core area
# ============================================================================

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set layout   [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$repo_dir/build/pnr/1_floorplan.def"}]
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "floorplan"}]

set target 52.0
set margin 0.5

if {$stage ni {floorplan final}} {
  puts "utilization: FAIL unknown stage '$stage'"
  exit 1
}

if {[catch {
  set ::env(VT_LIST) {RVT LVT SLVT}
  source $repo_dir/flow/platform.tcl
  read_def $layout
} message]} {
  puts "utilization: FAIL reading $layout: $message"
  exit 1
}

# ============================================================================
# Areas
# ============================================================================

# Well taps, fillers and decaps are left out, because the final layout is
# filled to the edge of every row.
set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]

set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
set physical   0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  } else {
    incr physical
  }
}

# ============================================================================
# Result
# ============================================================================

set failures {}
if {$core_area <= 0.0} {
  lappend failures "the layout has no core area"
  set utilization 0.0
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}
if {$cells == 0 || $macros != 9} {
  lappend failures "$cells standard cells and $macros memories, 9 memories expected"
}
if {$stage eq "floorplan" && abs($utilization - $target) > $margin} {
  lappend failures [format "%.2f%% is outside %.0f%% +-%.1f" $utilization $target $margin]
}

puts [format "utilization %-9s %6.2f%%  cells %9.2f um2 (%d)  memories %9.2f um2 (%d)  core %9.2f um2  %s" \
  $stage $utilization $cell_area $cells $macro_area $macros $core_area [file normalize $layout]]
puts [format "utilization %-9s %d taps, fillers and decaps left out, %d instances unplaced" $stage $physical $unplaced]
foreach failure $failures {
  puts "utilization: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
if {$stage eq "floorplan"} {
  puts [format "utilization: pass (%.2f%% within %.0f%% +-%.1f)" $utilization $target $margin]
} else {
  puts "utilization: pass (reported, no limit at this stage)"
}
exit 0
