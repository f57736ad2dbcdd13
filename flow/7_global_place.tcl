# Global placement

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common spares.tcl]
source [file join $flow_dir $level spares.tcl]
load_stage 6_scan_stitch
apply_rules

global_placement -timing_driven -density $place_density

# Bring the level's register groups to their places and place again
if {[file exists [file join $flow_dir $level place.tcl]]} {
  source [file join $flow_dir $level place.tcl]
}

# Add the spare groups around their grid points
set spare_groups [insert_spare_groups]

# Legalize with the padding, so the report and the early sign-off see legal rows
# The spares are then fixed, because later stages legalize, improve and mirror
# every placed cell, and dont_touch binds only the resizer.
detailed_placement
fix_spare_groups $spare_groups
connect_supplies
soften_blockages
check_placement -verbose
report_spare_groups $spare_groups [file join $results_dir spares.tsv]

run_hook global_place
check_placed_design
report_placed 7_global_place
save_stage 7_global_place
write_verilog [file join $results_dir 7_global_place.v]

# Estimate routing overflow from a trial global route, which is not kept
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $results_dir 7_global_place.congestion.rpt]
