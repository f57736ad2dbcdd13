# Scan flop swap

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common floorplan.tcl]
load_stage 4_rules

swap_scan_flops scan_en
check_spare_flops "after the swap"

run_hook scan_swap
save_stage 5_scan_swap
