# Metal-only change: final layout

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir eco settings.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common final.tcl]

# Read the spliced layout
set ::clock_tree_built 1
read_kit
read_def [file join $results_dir 15_eco_route.def]
read_constraints
connect_supplies

# Count the router's violations on the whole layout
detailed_route -check_only -output_drc [file join $results_dir 16_eco_final.drc.rpt]

# Time the extracted layout at every corner, and the paths through the change
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_corners 16_eco_final
set changed_pins {}
foreach {name pin new_name old_name} $eco_moves {
  lappend changed_pins "$name/$pin"
}
set report [file join $results_dir 16_eco_final.change.rpt]
file delete $report
foreach pin [lsort -unique $changed_pins] {
  if {[get_property [get_pins $pin] direction] ne "input"} {
    continue
  }
  report_checks -through [get_pins $pin] -path_delay max -scenes SS -format end >> $report
  report_checks -through [get_pins $pin] -path_delay min -scenes FF -format end >> $report
}

save_stage 16_eco_final
write_final
