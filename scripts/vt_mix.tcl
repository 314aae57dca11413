# ============================================================================
# vt_mix.tcl : cell count and leakage by threshold flavour
# ============================================================================

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
} elseif {[file exists $repo_dir/build/pnr/6_final.def]} {
  set layout $repo_dir/build/pnr/6_final.def
} else {
  set layout $repo_dir/build/pnr/2_place.def
}
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$repo_dir/build/reports/vt_mix.txt"}]

set flavours     {RVT LVT SLVT}
set slvt_most    32.0
set rvt_least    30.0

# A release may bound the cell leakage at SS, TT and FF, in uW, by
# LEAKAGE_MOST_UW ("SS TT FF"); none is bounded without it
set leakage_most {}
if {[info exists ::env(LEAKAGE_MOST_UW)] && [string trim $::env(LEAKAGE_MOST_UW)] ne ""} {
  set leakage_most [string trim $::env(LEAKAGE_MOST_UW)]
  if {[llength $leakage_most] != 3
      || [llength [lmap value $leakage_most {if {![string is double -strict $value]} {continue}; set value}]] != 3} {
    puts "vt_mix: FAIL, LEAKAGE_MOST_UW '$leakage_most' is not three numbers (SS TT FF)"
    exit 1
  }
}

# ============================================================================
# Views of the three corners
# ============================================================================

# Every flavour is read, so that a layout holding one that the flow does
# not map to still loads. Slow views come from platform.tcl, typical and
# fast ones are read on top, and each scene names its own libraries. The
# memories have one typical view, which every scene shares.
proc read_corner {lib_dir flavours corner} {
  set before [lmap library [get_libs *] {get_name $library}]
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  set libraries {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[lsearch -exact $before $name] < 0 || [string match fakeram* $name]} {
      lappend libraries $name
    }
  }
  return $libraries
}

if {[catch {
  set ::env(VT_LIST) $flavours
  set ::env(CORNER)  SS
  source $repo_dir/flow/platform.tcl
  set slow_libraries    [lmap library [get_libs *] {get_name $library}]
  set typical_libraries [read_corner $lib_dir $flavours TT]
  set fast_libraries    [read_corner $lib_dir $flavours FF]

  set_mode func
  define_scene SS -mode func -liberty $slow_libraries
  define_scene TT -mode func -liberty $typical_libraries
  define_scene FF -mode func -liberty $fast_libraries
  read_def $layout
} message]} {
  puts "vt_mix: FAIL reading $layout: $message"
  exit 1
}

set corners {SS TT FF}

# ============================================================================
# Counts and leakage
# ============================================================================

# Standard cells are counted, tie cells and clock gates included. Well taps,
# fillers and decaps (LEF classes CORE WELLTAP and CORE SPACER) and the
# memories are left out of the shares.
foreach flavour [concat $flavours other] {
  set cells($flavour) 0
  foreach corner $corners {
    set leakage($flavour,$corner) 0.0
  }
}
set excluded(physical) 0
set excluded(macro)    0
foreach corner $corners {
  set leakage(macro,$corner) 0.0
}
set unknown  {}
set failures {}
set measured {}

set suffix_flavour {R RVT L LVT SL SLVT}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set name   [$master getName]

  if {$type eq "BLOCK"} {
    set flavour macro
    incr excluded(macro)
  } elseif {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}
            && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
      set flavour [dict get $suffix_flavour $suffix]
    } else {
      set flavour other
      lappend unknown $name
    }
    incr cells($flavour)
  } else {
    incr excluded(physical)
    continue
  }

  lappend measured [list [$inst getName] $name $flavour]
}

# One scene at a time, because changing scene between calls redoes the
# activity propagation (about a minute and a half here)
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach item $measured {
    lassign $item inst_name master_name flavour
    set sta_inst [sta::find_instance $inst_name]
    # Every cell of the kit leaks, so a zero means that no Liberty cell was found
    if {$sta_inst eq "NULL" || [catch {lindex [sta::instance_power $sta_inst $scene] 2} watts]
        || ![string is double -strict $watts] || $watts <= 0.0} {
      lappend failures "no leakage for $inst_name ($master_name) at $corner"
      continue
    }
    set leakage($flavour,$corner) [expr {$leakage($flavour,$corner) + $watts}]
  }
}

# ============================================================================
# Table
# ============================================================================

set total 0
foreach flavour [concat $flavours other] {
  incr total $cells($flavour)
}
proc share {count total} {
  expr {$total > 0 ? 100.0 * $count / $total : 0.0}
}
proc microwatts {watts} {
  format %.3f [expr {$watts * 1e6}]
}

set lines {}
lappend lines "layout    [file normalize $layout]"
lappend lines "counted   standard cells with tie cells and clock gates, without taps, fillers, decaps or memories"
lappend lines "leakage   Liberty leakage of each cell at the corner, with no activity, in uW"
lappend lines ""
lappend lines [format "%-9s %7s %7s %12s %12s %12s" flavour cells share SS TT FF]
foreach flavour [concat $flavours other] {
  lappend lines [format "%-9s %7d %6.1f%% %12s %12s %12s" $flavour $cells($flavour) [share $cells($flavour) $total] \
    [microwatts $leakage($flavour,SS)] [microwatts $leakage($flavour,TT)] [microwatts $leakage($flavour,FF)]]
}
foreach corner $corners {
  set sum($corner) 0.0
  foreach flavour [concat $flavours other] {
    set sum($corner) [expr {$sum($corner) + $leakage($flavour,$corner)}]
  }
}
lappend lines [format "%-9s %7d %7s %12s %12s %12s" total $total "" \
  [microwatts $sum(SS)] [microwatts $sum(TT)] [microwatts $sum(FF)]]
lappend lines ""
# The memory views are abstract and typical only, so every corner repeats TT
lappend lines [format "%-9s %7d %7s %12s %12s %12s  (estimate, typical view at every corner)" memories $excluded(macro) "" \
  [microwatts $leakage(macro,SS)] [microwatts $leakage(macro,TT)] [microwatts $leakage(macro,FF)]]
lappend lines [format "%-9s %7d" physical $excluded(physical)]
lappend lines ""

# ============================================================================
# Verdict
# ============================================================================

set slvt_share [share $cells(SLVT) $total]
set rvt_share  [share $cells(RVT) $total]
if {$total == 0} {
  lappend failures "no standard cells counted"
}
if {[llength $unknown] > 0} {
  lappend failures "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}
if {$slvt_share > $slvt_most} {
  lappend failures [format "SLVT share %.1f%% above %.0f%%" $slvt_share $slvt_most]
}
if {$rvt_share < $rvt_least} {
  lappend failures [format "RVT share %.1f%% below %.0f%%" $rvt_share $rvt_least]
}
foreach corner $corners most $leakage_most {
  if {$most ne "" && $sum($corner) * 1e6 > $most} {
    lappend failures [format "leakage at %s %.3f uW above %s uW" $corner [expr {$sum($corner) * 1e6}] $most]
  }
}

foreach failure [lrange $failures 0 9] {
  lappend lines "FAIL $failure"
}
if {[llength $failures] > 0} {
  lappend lines "vt_mix: FAIL ([llength $failures] failures)"
} else {
  set bound ""
  if {[llength $leakage_most] == 3} {
    set bound [format ", leakage at most %s uW at SS / TT / FF" [join $leakage_most " / "]]
  }
  lappend lines [format "vt_mix: pass (SLVT %.1f%% at most %.0f%%, RVT %.1f%% at least %.0f%%%s)" \
    $slvt_share $slvt_most $rvt_share $rvt_least $bound]
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

exit [expr {[llength $failures] > 0}]
