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
# Each stands one row off the channel's middle toward its own pin, with its
# output over the pin's M5 track, and the branch ends 6 um west of them. The
# router reaches a clock pin up to about 5 um away on M2 to M4, which breaks
# the clock layer rule: side by side at the middle, one buffer reached its pin
# by a 0.63 um M4 jog, 1.5 um and 4.5 um in front of the pins M3 ran all the
# way, and with the branch's last buffer 0.8 um from them, that net ran on M2
# and M3.
set output_offset 0.0
foreach mterm [$trunk_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set box [$mterm getBBox]
    set output_offset [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
foreach {label pair} {south {u_chan0 u_chan1} north {u_chan2 u_chan3}} {
  set end_net [lay_clock_trunk clock_${label}_branch [dict get $paths $label] $split_net occupancy]
  lassign [lindex [dict get $paths $label] end] end_x end_y
  foreach partition $pair {
    set pin [dict get $partition_pins $partition]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_y [microns $pin_y]
    set buffer_y [expr {$pin_y < $end_y ? $end_y - 0.27 : $end_y + 0.27}]
    set branch [add_clock_buffer clock_branch_$partition $trunk_master $end_net \
      [expr {[microns $pin_x] - $output_offset}] $buffer_y occupancy]
    $pin connect $branch
  }
}

# Branch from the split along the second channel to the top's register tree
# The branch's last buffer drives the tree's root, which lands in the middle
# band, so the branch ends 6 um short of it for the same reason. A buffer of
# its own at the band's edge stood beside the root and reached it on M2. The
# match below delays this branch until the top's registers lead the
# partitions' by the lead of the 1.6:1 top.
set top_net [lay_clock_trunk clock_top_branch [dict get $paths top] $split_net occupancy]
foreach iterm $top_sinks {
  $iterm connect $top_net
}
puts "Clock branches: [dict size $partition_pins] partitions and [llength $top_sinks] top sinks"

source [file join $flow_dir common top_clock_tree.tcl]
