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

# Repair setup before the clock tree where the level asks for it
# The top's scan enable crosses the die from one corner, and the tree that the
# timing-driven placement leaves on it changes by hundreds of ps with the
# partition's views. Left to the clock stage, whose repair cannot move cells,
# it drew the clock gates' test enable into a detour. Here the rows that
# follow still make room for the repair.
if {[info exists place_setup_margin]} {
  repair_timing -setup -setup_margin $place_setup_margin
}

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
