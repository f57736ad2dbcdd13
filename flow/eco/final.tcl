# Fill and final views of the ECO

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir eco settings.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common clock.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common final.tcl]

set ::clock_tree_built 1
load_stage 15_eco_repair

# Fill the free sites again
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Count the router's violations on the filled layout
detailed_route -check_only -output_drc [file join $results_dir 16_eco_final.drc.rpt]

# Time the extracted layout at every corner
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_clock_tree
report_macro_clock_arrivals $macro_masters
report_corners 16_eco_final

run_hook eco_final
save_stage 16_eco_final
write_final
