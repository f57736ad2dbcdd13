# Floorplan

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common tracks.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common scan.tcl]

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : $level}]
read_constraints

source [file join $flow_dir $level floorplan.tcl]

# Remove the rows under and around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook floorplan
save_stage 1_floorplan
