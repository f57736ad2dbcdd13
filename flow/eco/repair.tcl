# Timing repair of the ECO's paths

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir eco settings.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir eco steps.tcl]

set ::clock_tree_built 1
load_stage 14_eco_patch
apply_rules

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Time the routed layout
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_corners 15_eco_repair.before

# Hold every cell and net that the patch left alone
set touched [read_touched_nets [file join $results_dir 14_eco_patch.touched.txt]]
set held [hold_untouched $touched [read_patch $::env(FLOW_ECO_PATCH)]]
puts "Held [lindex $held 0] cells and [lindex $held 1] nets; [dict size $touched] nets may change"

# Repair the touched paths, then route what the repair changed
set before [connections]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $eco_patch_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_patch_hold_margin -setup_margin 0
set locked [lock_start_cells $start_cells]
detailed_placement
unlock_cells $locked
connect_supplies
check_placement -verbose
report_moved_start_cells $start_cells
set changed [changed_nets $before [connections]]
destroy_wires $changed
global_route -end_incremental
route_until_clean [file join $results_dir 15_eco_repair.drc.rpt]

write_touched_nets [file join $results_dir 15_eco_repair.touched.txt] [lsort -unique [concat [dict keys $touched] $changed]]
run_hook eco_repair
save_stage 15_eco_repair
