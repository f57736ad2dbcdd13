# Detailed placement

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]
load_stage 7_global_place
apply_rules

# Repair slew, load and fanout on the placed wires
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Legalize the new buffers and improve the rows
detailed_placement
improve_placement
optimize_mirroring
detailed_placement
connect_supplies
check_placement -verbose

run_hook detail_place
estimate_parasitics -placement
report_placed 8_detail_place
save_stage 8_detail_place
