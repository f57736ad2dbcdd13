# Partition abstract and timing view

source [file join [file dirname [info script]] common setup.tcl]

# Time the ports from the built tree
# The view of each corner is written in a session of its own with that one
# corner loaded, since the model takes the clock-to-output of the first corner
# for every other one. The views SDC sets no driving cell, which the model
# would add into every arc.
set ::clock_tree_built 1
set stage $::env(FLOW_VIEWS_STAGE)
load_stage $stage
if {[info exists ::env(FLOW_VIEWS_SPEF)] && $::env(FLOW_VIEWS_SPEF) ne ""} {
  # Read the given parasitics in place of the tool's own extraction, so that
  # the view is timed on the same wires as sign-off
  read_spef $::env(FLOW_VIEWS_SPEF)
} elseif {[regexp {route|final|eco} $stage]} {
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

# Write the abstract with every used layer blocked but for the pins
set views [file normalize $::env(FLOW_VIEWS)]
file mkdir $views
set corner [lindex [flow_corners] 0]
if {$::env(FLOW_VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}

# Write the timing view of the one corner loaded
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name [file join $views $name.lib]
report_clock_latency -digits 1
