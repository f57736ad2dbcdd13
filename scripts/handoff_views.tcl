# Top timing view from the flat layout

source [file join [file dirname [info script]] .. flow common setup.tcl]

proc require {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# Read the cells and macros of the one corner, the partitions' too
set corner [lindex [flow_corners] 0]
set macro_masters [lsort -unique [concat $macro_masters $::env(HANDOFF_MACROS)]]
foreach library [kit_libraries $corner] {
  read_liberty $library
}

# Link the top with each partition's own netlist
foreach netlist $::env(HANDOFF_NETLISTS) {
  puts "handoff_views: reading [require $netlist]"
  read_verilog $netlist
}
link_design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : $level}]

# Read the constraints on the built tree
# The stage's own reader also sets wire models from the layers, which a
# session without LEF lacks and which the parasitics make moot.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(FLOW_SDC)} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  error $message
}
if {[regexp {not found} $output]} {
  error "a constraint in $::env(FLOW_SDC) matches nothing"
}

# Read the top's parasitics, then each partition copy's under its instance
puts "handoff_views: parasitics [require $::env(HANDOFF_SPEF)]"
read_spef $::env(HANDOFF_SPEF)
foreach instance $::env(HANDOFF_INSTANCES) {
  puts "handoff_views: parasitics of $instance [require $::env(HANDOFF_BLOCK_SPEF)]"
  read_spef -path $instance $::env(HANDOFF_BLOCK_SPEF)
}
report_parasitic_annotation

# Write the timing view of the one corner loaded
set views [file normalize $::env(FLOW_VIEWS)]
file mkdir $views
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name [file join $views $name.lib]
report_clock_latency -digits 1
