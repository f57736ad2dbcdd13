# Top clock tree

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]

# Find the channel crossing and the partition clock pins
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
lassign [inst_box [$block findInst u_chan0]] west_llx south_lly west_urx south_ury
lassign [inst_box [$block findInst u_chan3]] east_llx north_lly east_urx north_ury
set crossing_x [expr {($west_urx + $east_llx) / 2.0}]
set crossing_y [expr {($south_ury + $north_lly) / 2.0}]
lassign [core_box] core_llx core_lly core_urx core_ury
set ring_x [expr {($core_llx + $west_llx) / 2.0}]
puts [format "Clock crossing at %.2f %.2f, west trunk at x = %.2f" $crossing_x $crossing_y $ring_x]

source [file join $flow_dir common top_clock_sinks.tcl]

# Lay the trunk up the west ring and along the channel to the crossing
# Buffers stand at most one trunk step apart on the way from the southwest
# clock pin.
set occupancy [row_occupancy]
set path [list [list $ring_x [expr {$core_lly + 1.0}]] [list $ring_x $crossing_y] [list $crossing_x $crossing_y]]
set crossing_net [lay_clock_trunk clock_trunk $path $port_net occupancy]

# Branch from the crossing to each partition clock pin and to the top tree
# Every branch buffer stands at the crossing. The four partition branches are
# alike by the symmetry of the block, and the fifth feeds the top's own tree,
# which is delayed to meet the partitions' registers.
foreach partition $partitions {
  set branch [add_clock_buffer clock_branch_$partition $trunk_master $crossing_net $crossing_x $crossing_y occupancy]
  [dict get $partition_pins $partition] connect $branch
}
set top_net [add_clock_buffer clock_branch_top $trunk_master $crossing_net $crossing_x $crossing_y occupancy]
foreach iterm $top_sinks {
  $iterm connect $top_net
}
puts "Clock branches: [dict size $partition_pins] partitions and [llength $top_sinks] top sinks"

source [file join $flow_dir common top_clock_tree.tcl]
