# Layout picture

source [file join [file dirname [info script]] common setup.tcl]

# Read the layout as DEF, since the picture is drawn by another tool
read_kit_layout
read_def [file join $results_dir $::env(FLOW_PICTURE_STAGE).def]

set picture [file join $results_dir $level.png]

# Show the cells, macros and pins without the grid and tracks
set options {}
foreach {control visible} {
  Tracks/Pref false Tracks/Non\ Pref false Misc/Scale\ bar true
  Nets/Power false Nets/Ground false Heat\ Maps/Placement\ Density true
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $picture_resolution {*}$options $picture
puts "Wrote $picture"
