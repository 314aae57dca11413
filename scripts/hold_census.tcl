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

puts "hold_census: written to $report_dir"
