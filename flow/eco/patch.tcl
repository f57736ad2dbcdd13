# Functional ECO on the routed layout

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir eco settings.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir eco steps.tcl]

set ::clock_tree_built 1
puts "Loading the routed layout $::env(FLOW_ECO_START)"
read_kit
read_db $::env(FLOW_ECO_START)
read_constraints
apply_rules

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set before [connections]

# Read the patch
set patch [read_patch $::env(FLOW_ECO_PATCH)]
puts "Patch: [expr {[llength [dict get $patch cells]] / 3}] cells, [expr {[llength [dict get $patch rewires]] / 3}] rewired pins,\
  [llength [dict get $patch removes]] cells to remove"

set freed [freed_loads $patch]

# Edit inside an incremental global route, so that only touched nets are routed again
remove_fillers
global_route -start_incremental

# Make the new nets and cells
set touched [dict create]
foreach name [dict get $patch nets] {
  odb::dbNet_create $block $name
}
foreach {kind name master} [dict get $patch cells] {
  if {$kind eq "flop"} {
    set master [scan_twin $master]
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master for $name"
  }
  odb::dbInst_create $block $cell_master $name
}
foreach {name pin net_name} [dict get $patch connects] {
  set net [eco_net $net_name]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched $net_name 1
}

# Move the changed endpoints onto the new logic
foreach {name pin net_name} [dict get $patch rewires] {
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
  }
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  dict set touched $net_name 1
}

# Remove the logic that the change replaces
foreach name [dict get $patch removes] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "Removed [llength [dict get $patch removes]] cells and $dropped nets left without pins"

# Place each new cell at the middle of the placed pins it connects
set new_cells {}
foreach {kind name master} [dict get $patch cells] {
  lappend new_cells [$block findInst $name]
}
place_near_connections $new_cells
connect_nearest_copies $new_cells [dict get $patch equals] $freed

# Clock each new flop and join it to the scan chain beside its nearest flop of that clock
foreach {name pin domain} [dict get $patch clocks] {
  set flop [$block findInst $name]
  set neighbour [nearest_scan_flop $flop $domain]
  foreach neighbour_pin {CLK SE} {
    set net [[$neighbour findITerm $neighbour_pin] getNet]
    [$flop findITerm $neighbour_pin] connect $net
  }
  set chain_net [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_net
  set output [[$flop findITerm QN] getNet]
  [$neighbour findITerm SI] connect $output
  dict set touched [$chain_net getName] 1
  dict set touched [$output getName] 1
  puts "  [$flop getName] on [[[$neighbour findITerm CLK] getNet] getName], scan in before [$neighbour getName]"
}
connect_supplies

# Legalize the new cells with every start cell locked
set locked [lock_start_cells $start_cells]
detailed_placement
unlock_cells $locked
check_placement -verbose
report_moved_start_cells $start_cells

# Take the wires off every net whose pins changed and route them again
set changed [changed_nets $before [connections]]
destroy_wires $changed
global_route -end_incremental
set report [file join $results_dir 14_eco_patch.drc.rpt]
route_until_clean $report

write_touched_nets [file join $results_dir 14_eco_patch.touched.txt] $changed
run_hook eco_patch
save_stage 14_eco_patch
