# Fill and final views

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common clock.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common final.tcl]

# Time the ports from the built tree, as after the clock tree stage
set ::clock_tree_built 1
load_stage 11_detail_route

# Fill every free site of the rows
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Count the router's violations on the filled layout
detailed_route -check_only -output_drc [file join $results_dir 12_final.drc.rpt]

# Time the extracted layout at every corner
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_clock_tree
report_macro_clock_arrivals $macro_masters
report_corners 12_final

run_hook final
save_stage 12_final

# Write the final layout, its netlists and the level's own files
write_final
