# Placement report

# Report the core utilization of cells, taps and macros, fill left out
proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  puts [format "utilization %.1f%% (cells %.1f um2 in %d instances, macros %.1f um2, core %.1f um2)" \
    $utilization $cells $count $macros $core_area]
  return $utilization
}

# Report the worst setup paths with their logic depth
proc report_worst_paths {count} {
  foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set cells 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        incr cells
      }
    }
    puts [format "path %8.1f ps  depth %2d  %s -> %s" [get_property $path slack] \
      [expr {$cells - 1}] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

proc report_placed {stage} {
  global results_dir
  puts "Report of $stage"
  report_utilization
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_paths 10
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > [file join $results_dir $stage.paths.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $results_dir $stage.electrical.rpt]
}

# Stop on what the placed level must not have
# These are an unconstrained endpoint, an unconnected supply pin, and a macro
# outside the core or over another.
proc check_placed_design {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set report [string trim [sta::redirect_string_end]]

  # Accept the endpoints that a path delay bound alone constrains
  # The raw resets reach their synchronizers under set_max_delay with no
  # input delay, which check_setup counts as unconstrained.
  set unconstrained {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[llength [find_timing_paths -to [get_pins $name] -path_delay max]] == 0} {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained] > 0} {
    puts $report
    error "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
  }

  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, such as [lindex $open 0]"
  }

  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    foreach other $boxes {
      lassign $other name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        error "macro [$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Design checks: every endpoint constrained, every supply pin connected, [llength $boxes] macros legal"
}

# Report setup and hold at every corner of the session
proc report_corners {stage} {
  global results_dir
  puts "Report of $stage"
  report_utilization
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_worst_paths 10
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > [file join $results_dir $stage.paths.rpt]
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > [file join $results_dir $stage.hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $results_dir $stage.electrical.rpt]
}
