# Timing ECO on the routed layout

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common clock.tcl]
source [file join $flow_dir common final.tcl]

# Time the repair by the level's sign-off constraints where it names them,
# since the flow's own constraints add hold margin for the estimate of global
# routing, which sign-off's parasitics no longer need
if {[info exists eco_sdc]} {
  set ::env(FLOW_SDC) $eco_sdc
}
if {[info exists eco_corners]} {
  set ::env(FLOW_CORNERS) $eco_corners
}
set ::clock_tree_built 1
puts "Loading 12_final"
read_kit
read_db [file join $results_dir 12_final.odb]
apply_rules

# Read sign-off's parasitics of each corner before the constraints
# The port budgets take their reference register from the clock arrivals at
# the moment the constraints are read. Read before the parasitics, they named
# a register 4.1 ps late at FF, which hid 3.7 ps of hold at the sample inputs.
set spef_dir $::env(FLOW_ECO_PARASITICS)
set corners [flow_corners]
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
  } else {
    read_spef [file join $spef_dir $corner.spef]
  }
}
read_constraints
report_corners 13_eco.before

# Time the hold ends of each mode in a session of one corner each
# A session with several corners picks one reference register for all of
# them, and sign-off times each corner alone, so the ends are found the way
# sign-off loads them. Each session writes its ends to a table and prints the
# worst.
proc time_hold_ends {stage layout parasitics {report_max ""} {extra ""}} {
  global results_dir flow_dir eco_hold_modes eco_hold_corners eco_hold_margin eco_mode_sdc eco_report_count
  set tool [expr {[info exists ::env(FLOW_TOOL)] ? $::env(FLOW_TOOL) : "[info nameofexecutable] -no_init -no_splash -exit"}]
  set script [file join $flow_dir .. scripts hold_ends.tcl]
  set corners $::env(FLOW_CORNERS)
  set ends {}
  foreach mode $eco_hold_modes {
    foreach corner $eco_hold_corners {
      set table [file join $results_dir $stage.hold.$mode.$corner.tsv]
      set log [file join $results_dir logs $stage.hold.$mode.$corner.log]
      array set ::env [list FLOW_CORNERS $corner HOLD_LAYOUT $layout HOLD_PARASITICS $parasitics \
        HOLD_SDC [format $eco_mode_sdc $mode] HOLD_CORNER $corner HOLD_OUT $table \
        HOLD_SLACK_MAX [expr {$report_max eq "" ? $eco_hold_margin : $report_max}] HOLD_COUNT $eco_report_count \
        HOLD_EXTRA $extra]
      set failed [catch {exec {*}$tool -log $log $script > /dev/null 2>@1} message]
      set ::env(FLOW_CORNERS) $corners
      if {$failed} {
        error "hold timing of $mode at $corner failed, see $log: $message"
      }
      set file [open $table]
      set rows [lsearch -all -inline -not -regexp [split [read $file] \n] {^(#|end\t|$)}]
      close $file
      lassign [split [lindex $rows 0] \t] worst_end worst_slack
      puts [format "$stage hold %s %s: worst %.1f ps at %s" $mode $corner $worst_slack $worst_end]
      foreach row $rows {
        lassign [split $row \t] end slack
        if {$slack < $eco_hold_margin} {
          lappend ends [list $mode $corner $end $slack]
        }
      }
    }
  }
  return $ends
}

# Pad each end that misses the hold margin with a buffer ahead of its pin
# An end that misses in several modes or corners gets one buffer, and a port
# is left to the report.
proc pad_hold_ends {ends master_name} {
  set block [ord::get_db_block]
  set padded {}
  foreach record [lsort -real -index 3 $ends] {
    lassign $record mode corner name slack
    if {[dict exists $padded $name]} {
      continue
    }
    dict set padded $name 1
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      puts [format "  left port %s at %.1f ps (%s %s)" $name $slack $mode $corner]
      continue
    }
    set count [dict size $padded]
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $master_name -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name eco_hold_$count -net_name eco_hold_${count}_net
    puts [format "  padded %s at %.1f ps (%s %s)" $name $slack $mode $corner]
  }
  puts "ECO hold: [dict size $padded] ends padded"
  return [dict keys $padded]
}

# Record every cell and its master, to find the ones the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair, then legalize with the unchanged cells locked, so that only new and
# resized cells move
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
if {[info exists eco_hold_pad]} {
  set padded [pad_hold_ends [time_hold_ends 13_eco.before [file join $results_dir 12_final.odb] $spef_dir] $eco_hold_pad]
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
connect_supplies

# Take the wires off every net of a new or resized cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed new or resized cells, [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets, again from the wires left while violations remain
set report [file join $results_dir 13_eco.drc.rpt]
for {set pass 1} {$pass <= $route_passes} {incr pass} {
  detailed_route -output_drc $report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  set file [open $report]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
  puts "ECO route pass $pass: $violations violations"
  if {$violations == 0} {
    break
  }
}

# Fill again and time the extracted layout
filler_placement $fill_cells
connect_supplies
check_placement -verbose
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_clock_tree
report_corners 13_eco

run_hook eco
save_stage 13_eco
write_final

# Time the hold ends again, extracted as sign-off extracts
# The layout tool's own extraction read 5.6% more wire capacitance than
# sign-off's on the routed top, and its sample inputs 7.4 ps more hold, so the
# routed layout is extracted from its DEF by the extraction tool of the flow.
# The tables hold every end under 16 ps, the worst 40 and every padded end,
# for the hold agreement after sign-off.
if {[info exists eco_hold_pad]} {
  set own_dir [file join $results_dir 13_eco.parasitics]
  set log [file join $results_dir logs 13_eco.extract.log]
  array set ::env [list FLOW_EXTRACT_DEF [file join $results_dir 13_eco.def] FLOW_EXTRACT_OUT $own_dir \
    FLOW_EXTRACT_CORNERS $eco_hold_corners]
  if {[catch {exec {*}$::env(FLOW_EXTRACT_TOOL) -log $log [file join $flow_dir extract.tcl] > /dev/null 2>@1} message]} {
    error "extraction of 13_eco failed, see $log: $message"
  }
  set padded_file [file join $results_dir 13_eco.padded.txt]
  set file [open $padded_file w]
  puts $file [join $padded "\n"]
  close $file
  set left [time_hold_ends 13_eco [file join $results_dir 13_eco.odb] $own_dir $eco_report_margin $padded_file]
  puts "ECO hold after routing: [llength $left] ends under $eco_hold_margin ps"
}
