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
set ::clock_tree_built 1
load_stage 12_final
apply_rules

# Time the layout on sign-off's parasitics of each corner
set spef_dir $::env(FLOW_ECO_PARASITICS)
foreach corner [flow_corners] {
  read_spef -corner $corner [file join $spef_dir $corner.spef]
}
report_corners 13_eco.before

# Pad each end that misses the hold margin with a buffer ahead of its pin
# The repair pads every end near the margin on its own wire estimate, while
# sign-off's parasitics name the few ends that really miss. A round times the
# new buffers' nets without wires, so it goes on until every end meets the
# margin or four rounds are spent.
proc pad_hold_ends {margin master_name} {
  set block [ord::get_db_block]
  set count 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    puts "ECO hold round $round: [llength $ends] ends under $margin ps"
    if {[llength $ends] == 0} {
      break
    }
    foreach end $ends {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set slack [get_property $end slack]
      set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $master_name -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
        -buffer_name eco_hold_$count -net_name eco_hold_${count}_net
      puts [format "  padded %s at %.1f ps" $name $slack]
      incr count
    }
  }
  puts "ECO hold: $count buffers"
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
  pad_hold_ends $eco_hold_margin $eco_hold_pad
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
