# Flat timing of the placed levels

set script_dir [file dirname [file normalize [info script]]]
set step $::env(PLACED_STEP)

# Time both levels flat on the placement estimates
# Neither level has a clock tree yet, and flat_timing.tcl propagates every
# clock, which over the bare clock nets gives slews of nanoseconds. Its calls
# to set_propagated_clock, and those of the port budget helper, are therefore
# skipped, so the clocks stay ideal as in each level's own placed timing.
if {$step eq "flat"} {
  rename set_propagated_clock placed_set_propagated_clock
  proc set_propagated_clock {args} {}
  puts "placed_flat: clocks ideal"
  source [file join $script_dir flat_timing.tcl]
  return
}

# Write one level's placement estimate as SPEF
source [file join $script_dir .. flow common setup.tcl]
set stage 7_global_place
set spef [file normalize $::env(PLACED_SPEF)]
file mkdir [file dirname $spef]
puts "placed_flat: $level from $stage"
load_stage $stage

# Write the netlist where the stage left none
set netlist [file join $results_dir $stage.v]
if {![file exists $netlist]} {
  write_verilog $netlist
  puts "placed_flat: wrote $netlist"
}

estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
  puts "placed_flat: FAIL no parasitics in $spef"
  exit 1
}
puts "placed_flat: wrote $spef"

# Report the level's own timing on the same estimate
report_worst_slack -max -digits 1
report_tns -max -digits 1
