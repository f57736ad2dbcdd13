# Spare flop on a clock net

source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common scan.tcl]

set stage $::env(BAD_STAGE)
set out_dir [file normalize $::env(BAD_OUT)]
file mkdir $out_dir
set ::clock_tree_built 1
load_stage $stage
set block [ord::get_db_block]

# Pick the first spare flop by name
set spares [lsort [lmap inst [$block getInsts] {expr {[is_spare_flop $inst] ? [$inst getName] : [continue]}}]]
if {[llength $spares] == 0} {
  error "no spare flop in $stage"
}
set spare [$block findInst [lindex $spares 0]]
lassign [inst_center $spare] spare_x spare_y

# Find the clock net of the nearest register
set best {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_spare $inst] || [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [clock_pin_of $inst]
  if {$clock eq "" || [net_of $clock] eq ""} {
    continue
  }
  lassign [inst_center $inst] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best [net_of $clock]
    set best_distance $distance
  }
}

# Move the spare's clock from its tie to that net
# The tie net is dont_touch, which bars the disconnection, so it is lifted
# for the move and set again.
set pin [$spare findITerm CLK]
set tie_net [$pin getNet]
puts "spare_bad_copy: [$spare getName] CLK from [$tie_net getName] to clock net [$best getName] in $stage"
$tie_net setDoNotTouch 0
$pin disconnect
$tie_net setDoNotTouch 1
$pin connect $best

# Write the copy, with parasitics where the stage is routed
write_db [file join $out_dir $stage.odb]
write_def [file join $out_dir $stage.def]
write_verilog [file join $out_dir $stage.v]
if {[regexp {final} $stage]} {
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef [file join $out_dir $stage.spef]
}
