# Partition abstract and timing view

source [file join [file dirname [info script]] common setup.tcl]
load_stage 7_global_place
estimate_parasitics -placement

# Write the abstract with every used layer blocked but for the pins
set views $::env(FLOW_VIEWS)
write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]

# Write the timing view of the one corner loaded
# The views SDC sets no driving cell, which the model would add into every arc.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
write_timing_model -library_name ${level}_$corner [file join $views ${level}_$corner.lib]
