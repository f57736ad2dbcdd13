# Global placement

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]
load_stage 6_scan_stitch
apply_rules

global_placement -timing_driven -density $place_density

# Legalize with the padding, so the report and the early sign-off see legal rows
detailed_placement
connect_supplies
soften_blockages
check_placement -verbose

run_hook global_place
check_placed_design
report_placed 7_global_place
save_stage 7_global_place
write_verilog [file join $results_dir 7_global_place.v]

# Estimate routing overflow from a trial global route, which is not kept
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $results_dir 7_global_place.congestion.rpt]
