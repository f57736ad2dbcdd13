# Detailed route

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]

# Time the ports from the built tree, as after the clock tree stage
set ::clock_tree_built 1
load_stage 10_global_route
apply_rules

# Make the guides again, since the database keeps no global routes
global_route

# Route on the tracks, again from the wires left while violations remain
set report [file join $results_dir 11_detail_route.drc.rpt]
for {set pass 1} {$pass <= $route_passes} {incr pass} {
  detailed_route -output_drc $report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  set file [open $report]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
  puts "Detailed route pass $pass: $violations violations"
  if {$violations == 0} {
    break
  }
}

# Stop on antenna violations, which the kit's rules would show
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

run_hook detail_route
save_stage 11_detail_route
