# ============================================================================
# recover.tcl : threshold-voltage recovery on the routed block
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
read_db $build_dir/5_fill.odb

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file
add_shift_mode $sdc_file

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Each check is held at its own worst slack and total negative slack before
# recovery. Setup at FF is held too, although only SS setup is required, so
# that the setup figures at the faster corners stay as well.
set checks {
  setup_func_SS   SS        max
  setup_shift_SS  SS_shift  max
  setup_func_FF   FF        max
  setup_shift_FF  FF_shift  max
  hold_func_FF    FF        min
  hold_func_SS    SS        min
  hold_shift_FF   FF_shift  min
  hold_shift_SS   SS_shift  min
}

# No cell on a path within this band of a check's worst slack, or loading a
# net of such a path, is swapped, and no swap may bring a path into it. For
# each check the band must cover sign-off's slack less this stage's at the
# worst path, less the lowest such difference at any endpoint near it. That
# came to about 8 ps in func mode and 12.6 ps for setup in shift mode on the
# routed block (runs record 007). A layout's settings may widen it.
set band [setting recover_band 15.0]

# Paths from input ports may take a band of their own. Their input delay
# counts from the clock's mean arrival at sign-off and from the flow's port
# model here, and after recovery the flow read one west input path 14.7 ps
# better than sign-off where it read register paths within 8 ps (runs
# records 007 and 016). By default they take the band of the others.
set port_band [setting recover_port_band $band]

# A cell in a band is never swapped. A swap elsewhere may bring a path into
# a band, though not below the floor by more than the keep widths, which a
# layout's settings may set under the bands: each must still cover the
# flow's error against sign-off on such paths. By default they are the
# bands, and no swap brings any path into one.
set keep      [setting recover_keep $band]
set port_keep [setting recover_port_keep $port_band]

# By default a cell that loads a net of a band path is kept as well. A
# layout's settings may keep only the cells through whose pins such a path
# runs, and leave the loads beside it to the rule that no endpoint in a
# band loses slack.
set band_loads [setting recover_band_loads 1]

# The widths that the procs below read: the bands, except while swaps are
# settled and judged
set reach      $band
set port_reach $port_band

# A swap to a slower twin only slows the paths through it, so a layout's
# settings may keep cells off hold paths unprotected. Every endpoint in a
# hold band is still held to its slack after each batch.
set band_sides [setting recover_band_sides {max min}]

set batch_size         500
set retry_size         50
set paths_per_endpoint 1000

# ----------------------------------------------------------------------------
# Leakage saving of each twin pair at TT
# ----------------------------------------------------------------------------

# Sign-off reports power at TT, so the swaps are ranked by the state-free
# leakage of the TT views, LVT master less its RVT twin.
proc read_leakage {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto -encoding utf-8

  set scale 1e-12
  set leakage {}
  set cell ""
  set in_group 0
  while {[gets $channel line] >= 0} {
    if {[regexp {leakage_power_unit\s*:\s*"?1([pnum])W} $line -> prefix]} {
      set scale [dict get {p 1e-12 n 1e-9 u 1e-6 m 1e-3} $prefix]
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    } elseif {[regexp {^\s*leakage_power\s*\(\s*\)} $line]} {
      set in_group 1
      set value ""
      set stated 0
    } elseif {$in_group} {
      if {[regexp {^\s*when\s*:} $line]} {
        set stated 1
      } elseif {[regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      } elseif {[string match *\}* $line]} {
        if {!$stated && $value ne "" && $cell ne ""} {
          set sum [expr {[dict exists $leakage $cell] ? [dict get $leakage $cell] : 0.0}]
          dict set leakage $cell [expr {$sum + $value * $scale}]
        }
        set in_group 0
      }
    }
  }
  close $channel
  return $leakage
}

set typical_leakage {}
foreach vt $vt_list {
  set files {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]] 0]
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach file $files {
    set typical_leakage [dict merge $typical_leakage [read_leakage $file]]
  }
}
puts "Recover: TT leakage read for [dict size $typical_leakage] cells"

# ----------------------------------------------------------------------------
# Figures of every check
# ----------------------------------------------------------------------------

proc check_figures {} {
  set figures {}
  foreach {name scene side} $::checks {
    dict set figures $name [list [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
  }
  return $figures
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Slack of every endpoint in a band, by check. A swap beside a path can still
# move it through the slew at a side input, which no band rule sees, so no
# endpoint in a band may lose any slack.
proc band_endpoints {} {
  set slacks {}
  foreach {name scene side} $::checks {
    set floor [lindex [dict get $::floors $name] 0]
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max [expr {$floor + $::reach}] \
                    -group_path_count 10000000 -endpoint_path_count 1] {
      dict set slacks $name,[get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    foreach path [port_band_paths $side $scene $floor 1] {
      set key $name,[get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
  }
  return $slacks
}

# Paths from input ports within the port width, where it is wider than that
# of the others; with no wider port width there are none to add
proc port_band_paths {side scene floor per_endpoint} {
  if {$::port_reach <= $::reach || $side ni $::band_sides} {
    return {}
  }
  set inputs [all_inputs -no_clocks]
  find_timing_paths -from $inputs -path_delay $side -scenes $scene -slack_max [expr {$floor + $::port_reach}] \
    -group_path_count 10000000 -endpoint_path_count $per_endpoint -unique_paths_to_endpoint
}

# The timer keeps each pin's worst slack over every scene. That marks out the
# band of the check with the lowest floor on each side, so those checks are
# read from the slack at each net's driver, and the others from their paths.
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [sta::db_to_sta_pin $bterm]
    }
  }
  return ""
}

proc path_band_nets {} {
  set nets {}
  set ::band_path_pins {}
  foreach {name scene side} $::checks {
    set floor [lindex [dict get $::floors $name] 0]
    if {$side ni $::band_sides} {
      continue
    }
    set path_lists [list [port_band_paths $side $scene $floor $::paths_per_endpoint]]
    if {$floor > [dict get $::lowest_floor $side]} {
      lappend path_lists [find_timing_paths -path_delay $side -scenes $scene -slack_max [expr {$floor + $::reach}] \
        -group_path_count 10000000 -endpoint_path_count $::paths_per_endpoint -unique_paths_to_endpoint]
    }

    foreach paths $path_lists {
      set per_endpoint {}
      foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        dict incr per_endpoint $endpoint
        if {[dict get $per_endpoint $endpoint] >= $::paths_per_endpoint} {
          error "Recover: $endpoint has $::paths_per_endpoint paths in the band of $name, raise paths_per_endpoint"
        }
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} {
            set net [[$::block findBTerm [get_full_name $pin]] getNet]
          } else {
            set net [$::block findNet [get_full_name [get_property $pin net]]]
          }
          if {$net eq "NULL"} {
            error "Recover: [get_full_name $pin] of a band path has no net in the database"
          }
          dict set nets [$net getName] 1
          dict set ::band_path_pins [get_full_name $pin] 1
        }
      }
    }
  }
  return $nets
}

# Names of the given cells that are on, or (by default) load a net of, a
# path in a band
proc in_band {insts} {
  set path_nets [path_band_nets]
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$::band_loads} {
        set near [dict exists $path_nets [$net getName]]
        set pin [driver_pin $net]
      } else {
        set pin [sta::db_to_sta_pin $iterm]
        set near [dict exists $::band_path_pins [get_full_name $pin]]
      }
      foreach side $::band_sides {
        if {$pin ne "" && [get_property $pin slack_$side] < [dict get $::lowest_floor $side] + $::reach} {
          set near 1
        }
      }
      if {$near} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

proc count_flavours {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$::block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
        && [[$inst getMaster] getType] eq "CORE"} {
      dict incr counts $flavour
    }
  }
  return $counts
}

set floors [check_figures]
set lowest_floor [dict create max 1e30 min 1e30]
foreach {name scene side} $checks {
  dict set lowest_floor $side [expr {min([dict get $lowest_floor $side], [lindex [dict get $floors $name] 0])}]
}
set start_violations [electrical_violations]
set start_endpoints  [band_endpoints]
puts "Recover: before, cells by flavour [count_flavours], [dict size $start_endpoints] endpoints in the bands,\
  $start_violations slew, load or fanout violations"
foreach {name scene side} $checks {
  lassign [dict get $floors $name] worst total
  puts [format "Recover: before, %-15s worst %9.3f ps, total negative %9.3f ps" $name $worst $total]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

proc floors_kept {} {
  set ::reach      $::keep
  set ::port_reach $::port_keep
  set kept [floors_kept_at_reach]
  set ::reach      $::band
  set ::port_reach $::port_band
  return $kept
}

proc floors_kept_at_reach {} {
  set figures [check_figures]
  foreach {name scene side} $::checks {
    lassign [dict get $::floors $name] worst total
    lassign [dict get $figures $name] now_worst now_total
    if {$now_worst < $worst || $now_total < $total} {
      return 0
    }
  }
  dict for {key slack} [band_endpoints] {
    if {![dict exists $::start_endpoints $key] || $slack < [dict get $::start_endpoints $key]} {
      return 0
    }
  }
  return [expr {[electrical_violations] <= $::start_violations}]
}

proc revert {entry} {
  lassign $entry saving inst master twin
  $inst swapMaster $master
  dict unset ::swapped [$inst getName]
}

# Takes back to LVT each of the entries that is swapped and lies in a band,
# until none does, and returns them
proc settle {entries} {
  set ::reach      $::keep
  set ::port_reach $::port_keep
  set returned [settle_at_reach $entries]
  set ::reach      $::band
  set ::port_reach $::port_band
  return $returned
}

proc settle_at_reach {entries} {
  set returned {}
  while {1} {
    set live [lmap entry $entries {
      if {![dict exists $::swapped [[lindex $entry 1] getName]]} {
        continue
      }
      set entry
    }]
    set near {}
    foreach name [in_band [lmap entry $live {lindex $entry 1}]] {
      dict set near $name 1
    }
    if {[dict size $near] == 0} {
      return $returned
    }
    foreach entry $live {
      if {[dict exists $near [[lindex $entry 1] getName]]} {
        revert $entry
        lappend returned $entry
      }
    }
  }
}

# Swaps the entries a batch at a time. A batch that leaves a check under its
# floor, once settled, goes back whole and is tried again in batches a tenth
# the size. Returns the entries that went back.
proc swap_batches {entries size {top 1}} {
  set returned {}
  for {set first 0} {$first < [llength $entries]} {incr first $size} {
    set batch [lrange $entries $first [expr {$first + $size - 1}]]
    foreach entry $batch {
      lassign $entry saving inst master twin
      if {![$inst swapMaster $twin]} {
        error "Recover: [$inst getName] cannot take [$twin getName]"
      }
      dict set ::swapped [$inst getName] $entry
    }
    lappend returned {*}[settle $batch]

    if {![floors_kept]} {
      set left [lmap entry $batch {
        if {![dict exists $::swapped [[lindex $entry 1] getName]]} {
          continue
        }
        revert $entry
        set entry
      }]
      if {[llength $left] == 1} {
        lappend returned {*}$left
      } elseif {[llength $left] > 1} {
        lappend returned {*}[swap_batches $left [expr {max(1, [llength $left] / 10)}] 0]
      }
    }
    if {!$top} {
      continue
    }
    puts [format "Recover: batches of %d, %d of %d tried, %d swapped in all, %d returned" \
      $size [expr {min($first + $size, [llength $entries])}] [llength $entries] [dict size $::swapped] [llength $returned]]
  }
  return $returned
}

# A swap can move a path beside an earlier one through its slews alone, so
# every pass ends with all the swapped cells settled. Cells that went back
# in a large batch may pass in a small one.

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# One pass for each pair of flavours, from the fastest, so that a cell can
# step down twice
set saved       0.0
set swap_count  0
set left_count  0
foreach {fast slow} [setting recover_pairs {L R}] {
  set candidates {}
  set skipped [dict create clock 0 band 0 fixed 0 twin 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_$fast [$master getName]]} {
      continue
    }
    set twin [$db findMaster [regsub _${fast}\$ [$master getName] _$slow]]
    if {$twin eq "NULL" || ![dict exists $typical_leakage [$master getName]]
        || ![dict exists $typical_leakage [$twin getName]]} {
      dict incr skipped twin
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict incr skipped fixed
      continue
    }

    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      dict incr skipped clock
      continue
    }

    set saving [expr {[dict get $typical_leakage [$master getName]] - [dict get $typical_leakage [$twin getName]]}]
    lappend candidates [list $saving $inst $master $twin]
  }

  set protected {}
  foreach name [in_band [lmap entry $candidates {lindex $entry 1}]] {
    dict set protected $name 1
  }
  set candidates [lsort -real -decreasing -index 0 [lmap entry $candidates {
    if {[dict exists $protected [[lindex $entry 1] getName]]} {
      continue
    }
    set entry
  }]]
  dict set skipped band [dict size $protected]
  puts "Recover: $fast to $slow, [llength $candidates] candidates; left as they are: [dict get $skipped band] in a band,\
    [dict get $skipped clock] on the clock network, [dict get $skipped fixed] dont_touch, [dict get $skipped twin] without a twin or TT leakage"

  # A swap can move a path beside an earlier one through its slews alone, so
  # every pass ends with all the swapped cells settled. Cells that went back
  # in a large batch may pass in a small one.
  set swapped {}
  set returned [swap_batches $candidates $batch_size]
  lappend returned {*}[settle [dict values $swapped]]
  set returned [swap_batches [lsort -real -decreasing -index 0 $returned] $retry_size]
  lappend returned {*}[settle [dict values $swapped]]

  dict for {name entry} $swapped {
    set saved [expr {$saved + [lindex $entry 0]}]
  }
  incr swap_count [dict size $swapped]
  incr left_count [llength $returned]
}

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------

set end_violations [electrical_violations]
set figures [check_figures]
puts [format "Recover: after, cells by flavour %s, %d swapped, %d left as they were, TT leakage %.3f uW less, %d slew, load or fanout violations" \
  [count_flavours] $swap_count $left_count [expr {$saved * 1e6}] $end_violations]

set worse {}
puts [format "Recover: %-15s %12s %12s %12s %12s" check "worst before" "worst after" "TNS before" "TNS after"]
foreach {name scene side} $checks {
  lassign [dict get $floors $name] worst total
  lassign [dict get $figures $name] now_worst now_total
  puts [format "Recover: %-15s %12.3f %12.3f %12.3f %12.3f" $name $worst $now_worst $total $now_total]
  if {$now_worst < $worst || $now_total < $total} {
    lappend worse $name
  }
}
if {$end_violations > $start_violations} {
  lappend worse electrical
}
if {[llength $worse] > 0} {
  error "Recover: worse after recovery: [join $worse {, }]"
}

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

report_checks -path_delay max -scenes SS -format slack_only
report_checks -path_delay min -scenes FF -format slack_only
