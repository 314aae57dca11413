# ============================================================================
# hold_census.tcl : hold buffers, clock trees and hold slack of a layout
# ============================================================================

set repo_dir   [file dirname [file dirname [file normalize [info script]]]]
set layout     $::env(LAYOUT)
set report_dir $::env(REPORT_DIR)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
set sdc_file   $repo_dir/constraints/hobby_ilp.sdc
file mkdir $report_dir

if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
} else {
  set_thread_count 4
}

source $repo_dir/flow/platform.tcl
source $repo_dir/flow/scenes.tcl
read_db $layout

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $sdc_file
add_shift_mode $sdc_file

load_wire_rc
if {$parasitics eq "extract"} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# ============================================================================
# Hold buffers by the pins that they feed
# ============================================================================

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A hold buffer is classed by the first pins past the chain of buffers that
# it sits in: a scan input, a register's data or control pin, a memory pin,
# an output port, or logic.
proc sink_class {net} {
  set classes {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen [$net getName]] >= 0} {
      continue
    }
    lappend seen [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend classes port_output
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend classes memory_input
      } elseif {[is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend classes scan_input
      } elseif {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
        lappend classes register_input
      } else {
        lappend classes logic
      }
    }
  }
  return [lsort -unique $classes]
}

proc source_class {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return port_input
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return cell
    }
    set net [[$driver findITerm A] getNet]
  }
}

set counts [dict create]
set causes [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set classes [sink_class [[$inst findITerm Y] getNet]]
  if {[source_class [[$inst findITerm A] getNet]] eq "port_input"} {
    set key port_input
  } elseif {[llength $classes] == 1} {
    set key [lindex $classes 0]
  } else {
    set key mixed
  }
  dict incr counts $key
  dict set causes [$inst getName] $key
}

set out [open $report_dir/hold_buffers.txt w]
puts $out [format "%-16s %6s" class buffers]
foreach key [lsort [dict keys $counts]] {
  puts $out [format "%-16s %6d" $key [dict get $counts $key]]
}
puts $out [format "%-16s %6d" total $total]
close $out

# ============================================================================
# Clock trees
# ============================================================================

# Levels count the cells between the clock port and a register's clock pin,
# clock gates included.
proc walk_tree {root_net} {
  set levels    [dict create]
  set masters   [dict create]
  set gates     {}
  set pending   [list [list $root_net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst] || [string match ICG* $master]} {
        dict incr masters $master
        if {[string match ICG* $master]} {
          lappend gates [list [$inst getName] [expr {$depth + 1}]]
          set output [$inst findITerm GCLK]
        } else {
          set output [$inst findITerm Y]
        }
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      } else {
        dict incr levels $depth
      }
    }
  }
  return [list $levels $masters $gates]
}

set out [open $report_dir/clock_trees.txt w]
foreach clock {clk_core pclk} {
  lassign [walk_tree [[$block findBTerm $clock] getNet]] levels masters gates
  puts $out "clock $clock"
  puts $out "  sinks by cells passed:"
  foreach depth [lsort -integer [dict keys $levels]] {
    puts $out [format "    %2d  %6d" $depth [dict get $levels $depth]]
  }
  puts $out "  cells of the tree:"
  foreach master [lsort [dict keys $masters]] {
    puts $out [format "    %-22s %5d" $master [dict get $masters $master]]
  }
  puts $out "  clock gates at level:"
  foreach gate $gates {
    puts $out [format "    %-40s %2d" {*}$gate]
  }
}
close $out

foreach scene {SS FF} {
  report_clock_latency -scenes $scene > $report_dir/clock_latency_$scene.txt
  report_clock_skew -hold -scenes $scene > $report_dir/clock_skew_hold_$scene.txt
}

# ============================================================================
# Hold slack by endpoint
# ============================================================================

write_hold_slacks $report_dir/hold_slack

# ============================================================================
# Hold buffers by the scenes that need them
# ============================================================================

# A hold buffer continues the chain of the one before it when that one's
# output feeds nothing else.
proc chain_next {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![dict exists $::causes [[lindex $loads 0] getName]]} {
    return ""
  }
  return [[lindex $loads 0] getName]
}

set next_buffer [dict create]
set chained {}
foreach name [dict keys $causes] {
  set next [chain_next [$block findInst $name]]
  if {$next ne ""} {
    dict set next_buffer $name $next
    lappend chained $next
  }
}
set chained [lsort -unique $chained]

set chains {}
foreach name [lsort -dictionary [dict keys $causes]] {
  if {[lsearch -sorted -exact $chained $name] >= 0} {
    continue
  }
  set chain [list $name]
  while {[dict exists $next_buffer [lindex $chain end]]} {
    lappend chain [dict get $next_buffer [lindex $chain end]]
  }
  lappend chains $chain
}

set buffers_in_chains [llength [concat {*}$chains]]
if {$buffers_in_chains != $total} {
  error "hold_census: $buffers_in_chains of $total hold buffers lie in chains"
}

# Worst hold path through the chain's last output in one scene: slack, the
# chain's own delay on that path, launch and capture clock, and endpoint.
# Paths come one per path group, so the worst is picked here.
proc chain_timing {chain scene} {
  set first [lindex $chain 0]/A
  set last  [lindex $chain end]/Y
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes $scene -through [get_pins $last]] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return {}
  }
  foreach point [get_property $worst points] {
    set arrival([get_full_name [get_property $point pin]]) [get_property $point arrival]
  }
  if {![info exists arrival($first)] || ![info exists arrival($last)]} {
    error "hold_census: the $scene path through $last does not pass $first"
  }
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $worst $property]
    lappend clocks [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
  }
  return [list [get_property $worst slack] [expr {$arrival($last) - $arrival($first)}] [join $clocks ->] \
            [get_full_name [get_property $worst endpoint]]]
}

set scene_modes {FF func SS func FF_shift shift SS_shift shift}
set mode_counts [dict create]
set mode_chains [dict create]
set shift_clocks [dict create]
set untimed_chains 0
set untimed_buffers 0
set start_ms [clock milliseconds]

set out [open $report_dir/hold_chains.tsv w]
puts $out [join {first last buffers cause class FF_slack FF_delay SS_slack SS_delay FF_shift_slack FF_shift_delay SS_shift_slack SS_shift_delay shift_clocks worst_endpoint} \t]
foreach chain $chains {
  set needed {}
  set fields {}
  set shift_need ""
  set clocks ""
  set least_need ""
  set worst_endpoint -
  set timed 0
  foreach {scene mode} $scene_modes {
    set timing [chain_timing $chain $scene]
    if {[llength $timing] == 0} {
      lappend fields - -
      continue
    }
    incr timed
    lassign $timing slack delay path_clocks endpoint
    lappend fields [format %.2f $slack] [format %.2f $delay]
    set need [expr {$slack - $delay}]
    if {$least_need eq "" || $need < $least_need} {
      set least_need $need
      set worst_endpoint $endpoint
    }
    if {$need < 0} {
      lappend needed $mode
      if {$mode eq "shift" && ($shift_need eq "" || $need < $shift_need)} {
        set shift_need $need
        set clocks $path_clocks
      }
    }
  }
  if {$timed == 0} {
    incr untimed_chains
    incr untimed_buffers [llength $chain]
  }

  if {"func" in $needed} {
    set class func
    set clocks ""
  } elseif {"shift" in $needed} {
    set class shift_only
    dict incr shift_clocks "$clocks buffers" [llength $chain]
    dict incr shift_clocks "$clocks chains"
  } else {
    set class margin_only
    set clocks ""
  }
  dict incr mode_chains $class
  foreach buffer $chain {
    dict incr mode_counts "[dict get $causes $buffer] $class"
  }
  puts $out [join [list [lindex $chain 0] [lindex $chain end] [llength $chain] \
                     [dict get $causes [lindex $chain 0]] $class {*}$fields [expr {$clocks eq "" ? "-" : $clocks}] \
                     $worst_endpoint] \t]
}
close $out
puts "hold_census: [llength $chains] chains timed in four scenes in [expr {([clock milliseconds] - $start_ms) / 1000.0}] s"

# Table by cause and mode
set classes {func shift_only margin_only}
set out [open $report_dir/hold_modes.txt w]
puts $out [format "%-16s %6s %11s %12s %8s" class func shift_only margin_only buffers]
set column_totals [dict create]
set cause_rows {logic port_input register_input memory_input scan_input mixed}
foreach cause [lsort -unique [dict values $causes]] {
  if {$cause ni $cause_rows} {
    lappend cause_rows $cause
  }
}
foreach cause $cause_rows {
  set row {}
  set row_total 0
  foreach class $classes {
    set count [expr {[dict exists $mode_counts "$cause $class"] ? [dict get $mode_counts "$cause $class"] : 0}]
    lappend row $count
    incr row_total $count
    dict incr column_totals $class $count
  }
  puts $out [format "%-16s %6d %11d %12d %8d" $cause {*}$row $row_total]
}
set row [lmap class $classes {dict get $column_totals $class}]
puts $out [format "%-16s %6d %11d %12d %8d" total {*}$row [tcl::mathop::+ {*}$row]]
puts $out ""
set row [lmap class $classes {expr {[dict exists $mode_chains $class] ? [dict get $mode_chains $class] : 0}}]
puts $out [format "%-16s %6d %11d %12d %8d" chains {*}$row [llength $chains]]
puts $out "untimed chains (no hold path in any scene, counted as margin_only): $untimed_chains, $untimed_buffers buffers"

# Shift-only buffers by clocks
puts $out ""
puts $out [format "%-22s %8s %7s" launch->capture buffers chains]
foreach key [lsort [dict keys $shift_clocks {* buffers}]] {
  set clocks [lindex $key 0]
  puts $out [format "%-22s %8d %7d" $clocks [dict get $shift_clocks $key] [dict get $shift_clocks "$clocks chains"]]
}
close $out

puts "hold_census: written to $report_dir"
