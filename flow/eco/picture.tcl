# Picture of the ECO's cells

source [file join [file dirname [info script]] .. common setup.tcl]

read_kit_layout
read_def [file join $results_dir $::env(FLOW_PICTURE_STAGE).def]
set block [ord::get_db_block]

# List the cells of the start layout from its DEF
set start [dict create]
set file [open $::env(FLOW_ECO_START_DEF)]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start [string map {\\ {}} $name] 1
  }
}
close $file

# Mark the patch's own cells and the repair's buffers apart
set patch_cells [dict create]
set file [open $::env(FLOW_ECO_PATCH)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] in {cell flop}} {
    dict set patch_cells [string map {\\ {}} [lindex [split $line] 1]] 1
  }
}
close $file
set counts {0 0}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $start $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set group [expr {[dict exists $patch_cells $name] ? 0 : 1}]
  gui::highlight_inst [$inst getName] $group
  lset counts $group [expr {[lindex $counts $group] + 1}]
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
puts "Highlighted [lindex $counts 0] patch cells and [lindex $counts 1] repair cells"

# Draw the region that holds them
set margin [dbu 5.0]
set area [list [microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] [microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
  [microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] [microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
set picture [file join $results_dir ${level}_eco_cells.png]
set options {}
foreach {control visible} {
  Tracks/Pref false Tracks/Non\ Pref false Misc/Scale\ bar true Nets/Power false Nets/Ground false
  Nets/Signal false Nets/Clock false
} {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -resolution 0.12 {*}$options $picture
puts "Wrote $picture"
