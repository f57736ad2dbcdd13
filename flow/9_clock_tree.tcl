# Clock tree

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common clock.tcl]
source [file join $flow_dir common scan.tcl]
load_stage 8_detail_place
apply_rules
estimate_parasitics -placement

# Check that every spare flop is tied
check_spare_flops "before the tree"

# Take the SRAM clock pins and their own gates off the clock nets
set detached [detach_macro_clocks $clock_hung_masters]
set detached_gates [detach_macro_gates $clock_macro_gate]
detailed_placement

# Build the level's own trees
source [file join $flow_dir $level clock.tcl]

# Hang the SRAM clock pins and their gates on the register tree
hang_macro_clocks $detached $clock_macro_buffer $clock_cluster_diameter
hang_macro_gates $detached_gates $clock_macro_buffer

# Match the level's branches to each other
set match_script [file join $flow_dir $level clock_match.tcl]
if {[file exists $match_script]} {
  source $match_script
}
gather_close_clock_stages 3.0
gather_close_sibling_stages 6.0
clear_clock_pins_of_straps $clock_strap_clearance $clock_strap_reach
if {[info exists clock_gate_driver_reach]} {
  gather_drivers_of_fixed_gates $clock_gate_driver_reach
}

# Give every clock trunk net the clock rule
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set register_pins 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock]) && ![string match ICG* [$master getName]]} {
      incr register_pins
    }
  }
  if {$register_pins == 0} {
    assign_ndr -ndr clock_tree -net [$net getName]
    incr trunks
  }
}
puts "Clock rule on $trunks trunk nets"

detailed_placement
connect_supplies

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from the tree once it is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree
report_macro_clock_arrivals $macro_masters
report_corners 9_clock_tree.unrepaired

# Repair setup, then hold at every corner where the level asks for it
repair_timing -setup -setup_margin $cts_setup_margin
if {[info exists cts_hold_margin]} {
  repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0
}
detailed_placement
connect_supplies
check_placement -verbose

# Check the spare flops again after repair
check_spare_flops "after the tree"

run_hook clock_tree
estimate_parasitics -placement
report_clock_tree
report_macro_clock_arrivals $macro_masters
report_corners 9_clock_tree
save_stage 9_clock_tree
