# Global route

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]

# Time the ports from the built tree, as after the clock tree stage
set ::clock_tree_built 1
load_stage 9_clock_tree
apply_rules

# Route on the gcell grid and stop on overflow
global_route -congestion_report_file [file join $results_dir 10_global_route.congestion.rpt] -verbose

# Repair timing on the routed wires, then route the changes
estimate_parasitics -global_routing
report_corners 10_global_route.unrepaired
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file [file join $results_dir 10_global_route.congestion.rpt]
check_placement -verbose

run_hook global_route
estimate_parasitics -global_routing
report_corners 10_global_route
save_stage 10_global_route
