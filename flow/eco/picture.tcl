# Picture of the metal-only change

source [file join [file dirname [info script]] .. common setup.tcl]

read_kit_layout
read_def [file join $results_dir $::env(FLOW_PICTURE_STAGE).def]
set block [ord::get_db_block]

# Highlight the edited nets and the taken spares
set stream [open [file join $results_dir eco_nets.txt]]
set nets [split [string trim [read $stream]]]
close $stream
set xs {}
set ys {}
foreach name $nets {
  gui::highlight_net $name 0
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set stream [open [file join $results_dir spares_taken.tsv]]
gets $stream
while {[gets $stream line] >= 0} {
  gui::highlight_inst [lindex [split $line \t] 0] 1
}
close $stream
puts "Highlighted [llength $nets] nets and the taken spares"

# Draw the region that holds them, with the other signal wiring hidden
set margin [dbu 2.0]
set area [list [microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] [microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
  [microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] [microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
set picture [file join $results_dir ${level}_eco_change.png]
set options {}
foreach {control visible} {
  Tracks/Pref false Tracks/Non\ Pref false Misc/Scale\ bar true Nets/Power false Nets/Ground false
  Nets/Signal false Nets/Clock false
} {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -resolution 0.04 {*}$options $picture
puts "Wrote $picture"
