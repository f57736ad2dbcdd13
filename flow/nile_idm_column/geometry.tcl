# Column derivative geometry

# Find the edges of the partition column, its channels and the bank columns
proc column_edges {} {
  lassign [placed_block_boxes] partitions banks
  set partitions [lsort -real -index 1 $partitions]
  set channels {}
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    lappend channels [list [lindex $partitions [expr {$index - 1}] 3] [lindex $partitions $index 1]]
  }
  lassign [lindex $channels 1] middle_south middle_north
  set middle [expr {($middle_south + $middle_north) / 2.0}]
  set below [lmap box $banks {expr {[lindex $box 3] < $middle ? [lindex $box 3] : [continue]}}]
  set above [lmap box $banks {expr {[lindex $box 1] > $middle ? [lindex $box 1] : [continue]}}]
  return [dict create \
    block_west [lindex $partitions 0 0] \
    block_east [lindex $partitions 0 2] \
    block_south [lindex $partitions 0 1] \
    block_north [lindex $partitions end 3] \
    channels $channels \
    array_west [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]] \
    array_east [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 2}]] \
    array_south [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]] \
    array_north [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]] \
    gap_south [tcl::mathfunc::max {*}$below] \
    gap_north [tcl::mathfunc::min {*}$above]]
}

# Give the paths of the trunk and its branches
# The trunk runs up the west ring to the west end of the second channel. Two
# equal branches run from there north and south along the ring to the first
# and third channels and east along them to 6 um short of the partition clock
# pins, which face each other there, and a fifth runs east along the second
# channel to 6 um short of the top region, where the top's register tree
# starts.
proc column_clock_paths {} {
  set edges [column_edges]
  lassign [core_box] core_llx core_lly
  set ring_x [expr {($core_llx + [dict get $edges block_west]) / 2.0}]
  lassign [lmap channel [dict get $edges channels] {expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}}] \
    first_y split_y third_y
  lassign [[[[ord::get_db_block] findInst u_chan0] findITerm clk_smp] getAvgXY] found pin_x
  set pin_x [microns $pin_x]
  return [dict create \
    trunk [list [list $ring_x [expr {$core_lly + 1.0}]] [list $ring_x $split_y]] \
    south [list [list $ring_x $split_y] [list $ring_x $first_y] [list [expr {$pin_x - 6.0}] $first_y]] \
    north [list [list $ring_x $split_y] [list $ring_x $third_y] [list [expr {$pin_x - 6.0}] $third_y]] \
    top [list [list $ring_x $split_y] [list [expr {[dict get $edges block_east] - 6.0}] $split_y]]]
}
