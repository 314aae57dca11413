# ============================================================================
# scenes.tcl : slow and fast scenes of both modes for repair
# ============================================================================

# platform.tcl has read the slow views by then. The fast views are read on
# top, and each scene names its own libraries, so repair sees setup at SS and
# hold at FF in one session. Reports of one corner still come from sessions
# of their own.
set slow_libraries [lmap library [get_libs *] {get_name $library}]

foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

set fast_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[lsearch -exact $slow_libraries $name] < 0 || [string match fakeram* $name]} {
    lappend fast_libraries $name
  }
}

# The functional mode is named first, so it takes over the default mode
set_mode func
define_scene SS -mode func -liberty $slow_libraries
define_scene FF -mode func -liberty $fast_libraries

# In shift mode both clock ports carry the tester clock in phase, so paths
# from pclk to clk_core registers and memories are timed for hold there.
# Read once the tree stands, as the port budgets need it.
proc add_shift_mode {sdc_file} {
  set_mode shift
  define_scene SS_shift -mode shift -liberty $::slow_libraries
  define_scene FF_shift -mode shift -liberty $::fast_libraries
  set ::SIGNOFF_MODE shift
  read_sdc -mode shift $sdc_file
  set ::SIGNOFF_MODE func
  set_mode func
}

# Hold repair may not buffer the nets on setup paths from these inputs, so
# that the hold delay of the data that join them goes onto the data's own
# branches. The nets that it marks are returned, to be freed after repair.
proc keep_hold_off {ports} {
  set block [ord::get_db_block]
  set marked {}
  foreach port $ports {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -scenes SS \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          set net [[$block findBTerm [get_full_name $pin]] getNet]
        } else {
          set net [$block findNet [get_full_name [get_property $pin net]]]
        }
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend marked $net
        }
      }
    }
  }
  puts "keep_hold_off: [llength $marked] nets on paths from [join $ports {, }] kept from hold repair"
  return $marked
}

# Setup repair pads hold as it goes, before the nets are marked, so hold
# buffers can already stand on the marked paths. Those are taken out and the
# paths marked again, and hold repair then pads the data branches instead.
proc clear_hold_off {marked ports} {
  set names {}
  foreach net $marked {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [regexp {^hold[0-9]+$} [$driver getName]]} {
      set input [[$driver findITerm A] getNet]
      if {[lsearch -exact $marked $input] >= 0} {
        lappend names [$driver getName]
      }
    }
  }
  foreach net $marked {
    $net setDoNotTouch 0
  }
  if {[llength $names] > 0} {
    remove_buffers [get_cells $names]
  }
  puts "clear_hold_off: [llength $names] hold buffers taken off the paths from [join $ports {, }]"
  return [keep_hold_off $ports]
}

# Delay cells of a layout's settings are freed for hold repair alone, and
# the repair pads beyond the margin unless the settings say otherwise
proc repair_hold {margin} {
  set cells [setting hold_cells {}]
  if {[llength $cells] > 0} {
    unset_dont_use $cells
  }
  set options {}
  if {![setting hold_padding 1]} {
    if {[info procs hold_repair_options] eq ""} {
      error "repair_hold: hold repair without padding needs the router's hooks (LAYOUT_HOOKS)"
    }
    set options [hold_repair_options 0]
  }
  repair_timing -hold -hold_margin $margin {*}$options
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}

# Setup repair on global routes. By default it may size any cell towards the
# slack it aims to keep in hand; a layout's settings may narrow it to the
# cells of the paths that fail, through the router's hooks.
proc repair_setup_on_routes {dont_use} {
  set options {}
  set scope [setting route_setup_scope all]
  if {$scope ne "all"} {
    if {[info procs setup_repair_options] eq ""} {
      error "repair_setup_on_routes: setup repair of scope $scope needs the router's hooks (LAYOUT_HOOKS)"
    }
    set options [setup_repair_options $scope]
  }
  # A layout's settings may keep some cells, such as the fastest threshold,
  # out of this repair alone; the stage's own list then stands again
  set held [setting route_setup_dont_use {}]
  if {[llength $held] > 0} {
    set_dont_use $held
  }
  set margin [setting route_setup_margin {}]
  if {$margin ne ""} {
    lappend options -setup_margin $margin
  }
  repair_timing -setup -max_passes 10 {*}$options
  if {[llength $held] > 0} {
    unset_dont_use $held
    set_dont_use $dont_use
  }
}

# Stage report: a short summary in the log and the paths in a file
proc write_stage_report {report} {
  report_checks -path_delay max -scenes SS -format slack_only
  report_checks -path_delay min -scenes FF -format slack_only
  report_checks -path_delay min -scenes SS_shift -format slack_only
  report_tns
  report_clock_skew -scenes SS
  report_clock_latency -scenes SS
  report_design_area

  report_checks -path_delay max -scenes SS -format slack_only         > $report
  report_checks -path_delay min -scenes SS -format slack_only        >> $report
  report_checks -path_delay min -scenes FF -format slack_only        >> $report
  report_checks -path_delay min -scenes SS_shift -format slack_only  >> $report
  report_checks -path_delay min -scenes FF_shift -format slack_only  >> $report
  report_tns                                                         >> $report
  report_tns -min                                                    >> $report
  report_clock_skew -scenes SS                                       >> $report
  report_clock_skew -hold -scenes FF                                 >> $report
  report_clock_latency -scenes SS                                    >> $report
  report_clock_latency -scenes FF                                    >> $report
  report_design_area                                                 >> $report
  report_checks -path_delay max -scenes SS -group_path_count 10 \
    -fields {slew cap fanout} -digits 1                              >> $report
  report_checks -path_delay min -scenes FF -group_path_count 10 \
    -fields {slew cap fanout} -digits 1                              >> $report
}

# Hold slack of every endpoint within 60 ps of a miss, one file a scene,
# to set the hold margins against sign-off's own slacks
proc write_hold_slacks {prefix} {
  foreach scene {FF FF_shift SS SS_shift} {
    set out [open ${prefix}_$scene.tsv w]
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 60] {
      puts $out [format "%s\t%s\t%.2f" \
        [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] \
        [get_property $path slack]]
    }
    close $out
  }
}
