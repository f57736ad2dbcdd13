# Column derivative clock tree

source [file join $flow_dir $level geometry.tcl]
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set paths [column_clock_paths]
puts "Clock paths"
dict for {name path} $paths {
  puts "  $name [lmap point $path {format {(%.2f %.2f)} {*}$point}]"
}

source [file join $flow_dir common top_clock_sinks.tcl]

# Lay the trunk up the west ring to the west end of the second channel
set occupancy [row_occupancy]
set split_net [lay_clock_trunk clock_trunk [dict get $paths trunk] $port_net occupancy]

# Split into equal branches south and north, each along its channel
# Tapping the first channel on the way to the third would put the south pair
# more than 100 ps ahead of the north pair. At each branch's end one buffer
# feeds each partition pin, so that the match can delay a partition alone.
foreach {label pair} {south {u_chan0 u_chan1} north {u_chan2 u_chan3}} {
  set end_net [lay_clock_trunk clock_${label}_branch [dict get $paths $label] $split_net occupancy]
  lassign [lindex [dict get $paths $label] end] end_x end_y
  foreach partition $pair {
    set branch [add_clock_buffer clock_branch_$partition $trunk_master $end_net $end_x $end_y occupancy]
    [dict get $partition_pins $partition] connect $branch
  }
}

# Branch from the split along the second channel to the top's register tree
# The match below delays this branch until the top's registers lead the
# partitions' by the lead of the 1.6:1 top.
set top_end [lay_clock_trunk clock_top_branch [dict get $paths top] $split_net occupancy]
lassign [lindex [dict get $paths top] end] end_x end_y
set top_net [add_clock_buffer clock_branch_top $trunk_master $top_end $end_x $end_y occupancy]
foreach iterm $top_sinks {
  $iterm connect $top_net
}
puts "Clock branches: [dict size $partition_pins] partitions and [llength $top_sinks] top sinks"

source [file join $flow_dir common top_clock_tree.tcl]
