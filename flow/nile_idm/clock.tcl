# Top clock tree

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]

# Put a clock buffer between a driver and a new net at the free site nearest x y
proc add_clock_buffer {name master input_net x y occupancy_name} {
  upvar 1 $occupancy_name occupancy
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  place_cell_near $buffer $x $y occupancy
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $input_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output_net
    }
  }
  return $output_net
}

# Find the channel crossing and the partition clock pins
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
lassign [inst_box [$block findInst u_chan0]] west_llx south_lly west_urx south_ury
lassign [inst_box [$block findInst u_chan3]] east_llx north_lly east_urx north_ury
set crossing_x [expr {($west_urx + $east_llx) / 2.0}]
set crossing_y [expr {($south_ury + $north_lly) / 2.0}]
lassign [core_box] core_llx core_lly core_urx core_ury
set ring_x [expr {($core_llx + $west_llx) / 2.0}]
puts [format "Clock crossing at %.2f %.2f, west trunk at x = %.2f" $crossing_x $crossing_y $ring_x]

# Take every top sink off the clock port
# The port keeps only the trunk. The partitions go on their branches, and the
# top's registers on the fifth branch.
set port_net [[$block findBTerm clk_smp] getNet]
set partition_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  set name [[$iterm getInst] getName]
  if {$name in $partitions} {
    dict set partition_pins $name $iterm
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}

# Lay the trunk up the west ring and along the channel to the crossing
# Buffers stand at most one trunk step apart on the way from the southwest
# clock pin.
set occupancy [row_occupancy]
set path [list [list $ring_x [expr {$core_lly + 1.0}]] [list $ring_x $crossing_y] [list $crossing_x $crossing_y]]
set points [list [lindex $path 0]]
for {set leg 1} {$leg < [llength $path]} {incr leg} {
  lassign [lindex $path [expr {$leg - 1}]] x1 y1
  lassign [lindex $path $leg] x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set steps [expr {max(1, int(ceil($length / $clock_trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    lappend points [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
  }
}
set net $port_net
set index 0
foreach point $points {
  lassign $point x y
  set net [add_clock_buffer clock_trunk_$index $trunk_master $net $x $y occupancy]
  puts [format "  clock_trunk_%d at %.2f %.2f" $index $x $y]
  incr index
}
set crossing_net $net

# Branch from the crossing to each partition clock pin and to the top tree
# All five branch buffers stand at the crossing. The four partition branches
# are alike by the symmetry of the block, and the fifth feeds the top's own
# tree, which is delayed to meet the partitions' registers.
foreach partition $partitions {
  set branch [add_clock_buffer clock_branch_$partition $trunk_master $crossing_net $crossing_x $crossing_y occupancy]
  [dict get $partition_pins $partition] connect $branch
}
set top_net [add_clock_buffer clock_branch_top $trunk_master $crossing_net $crossing_x $crossing_y occupancy]
foreach iterm $top_sinks {
  $iterm connect $top_net
}
puts "Clock branches: [dict size $partition_pins] partitions and [llength $top_sinks] top sinks"

# Build the top's trees under the fifth branch and the APB clock
set apb_net [[$block findBTerm apb_pclk] getNet]
clock_tree_synthesis -clk_nets [list [$top_net getName] [$apb_net getName]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# Delay the top tree until its registers meet the partitions' registers
# A partition register's latency is its clock pin's arrival and the clock
# tree delay inside, which the timing view gives as min and max clock tree
# paths. Delay buffers go in at the root of the fifth branch, one at a time,
# until one more would pass the partitions by more than the gap left.
proc block_tree_latency {lib_file} {
  set text [read [set file [open $lib_file]]]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(\S+\) \x7b\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "no $kind in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set corner [lindex [flow_corners] 0]
set inside [block_tree_latency [block_library [lindex [block_views] 1] $corner]]
lassign [[net_driver $top_net] getAvgXY] found root_x root_y
for {set count 0} {$count <= $clock_match_limit} {incr count} {
  estimate_parasitics -placement
  set partition_latency 0.0
  foreach partition $partitions {
    set partition_latency [expr {$partition_latency + [pin_arrival [get_pins $partition/clk_smp] $corner] / [llength $partitions]}]
  }
  set partition_latency [expr {$partition_latency + $inside}]
  set top_latency [mean_clock_arrival clk_smp $corner]
  set gap [expr {$partition_latency - $top_latency}]
  puts [format "Clock match %d: partition registers %.1f ps, top registers %.1f ps, gap %.1f ps" \
    $count $partition_latency $top_latency $gap]
  if {$count > 0} {
    set step [expr {$last_gap - $gap}]
  } else {
    set step $clock_match_step
  }
  if {$gap < $step / 2.0 || $count == $clock_match_limit} {
    break
  }
  set last_gap $gap

  # Put a delay buffer between the last driver and the fifth branch's tree
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] clock_delay_$count]
  set delay_net [odb::dbNet_create $block clock_delay_${count}_net]
  $delay_net setSigType CLOCK
  set root_driver [net_driver $top_net]
  $root_driver disconnect
  $root_driver connect $delay_net
  place_cell_near $delay [microns $root_x] [microns $root_y] occupancy
  foreach pin [$delay getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $delay_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $top_net
    }
  }
}
