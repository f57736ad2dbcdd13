# Top spare queries

set spare_regions {{west ring} {south ring} {north ring} {vertical channel} {horizontal channel} \
  steering {bank columns} readout {frame control and registers}}

# Find the edges of the partitions, the channels and the bank array
proc spare_floorplan_edges {} {
  lassign [placed_block_boxes] partitions banks
  set west [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 0}]]
  set south [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
  set edges [dict create \
    block_west $west \
    block_south $south \
    block_east [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 2}]] \
    block_north [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]] \
    channel_west [tcl::mathfunc::max {*}[lmap box $partitions {expr {[lindex $box 0] - $west < 1.0 ? [lindex $box 2] : [continue]}}]] \
    channel_east [tcl::mathfunc::min {*}[lmap box $partitions {expr {[lindex $box 0] - $west >= 1.0 ? [lindex $box 0] : [continue]}}]] \
    channel_south [tcl::mathfunc::max {*}[lmap box $partitions {expr {[lindex $box 1] - $south < 1.0 ? [lindex $box 3] : [continue]}}]] \
    channel_north [tcl::mathfunc::min {*}[lmap box $partitions {expr {[lindex $box 1] - $south >= 1.0 ? [lindex $box 1] : [continue]}}]] \
    array_west [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]] \
    array_east [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 2}]] \
    array_north [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]]]
  return $edges
}

# List the boxes that the spare groups keep clear of
# The tree stage puts cells of its own at these places after the spares are
# fixed: the register tree's root with the tap buffer and the branch gate
# stacked on it, the branch buffers at the channel crossing, and each bank
# clock gate with the buffer that abuts it.
proc spare_keepouts {} {
  set boxes [list [spare_root_keepout]]

  # Box the channel crossing
  set edges [spare_floorplan_edges]
  set crossing_x [expr {([dict get $edges channel_west] + [dict get $edges channel_east]) / 2.0}]
  set crossing_y [expr {([dict get $edges channel_south] + [dict get $edges channel_north]) / 2.0}]
  lappend boxes [list "channel crossing" [expr {$crossing_x - 8.0}] [expr {$crossing_y - 8.0}] \
    [expr {$crossing_x + 8.0}] [expr {$crossing_y + 8.0}]]

  return [concat $boxes [spare_bank_gate_keepouts]]
}

# Name the floorplan region of each point
proc spare_region_names {points} {
  set edges [spare_floorplan_edges]
  dict with edges {}
  set names {}
  foreach point $points {
    lassign $point x y
    if {$x > $block_east} {
      if {$y > $array_north} {
        lappend names "frame control and registers"
      } elseif {$x < $array_west} {
        lappend names steering
      } elseif {$x > $array_east} {
        lappend names readout
      } else {
        lappend names "bank columns"
      }
    } elseif {$x < $block_west} {
      lappend names "west ring"
    } elseif {$y < $block_south} {
      lappend names "south ring"
    } elseif {$y > $block_north} {
      lappend names "north ring"
    } elseif {$y > $channel_south && $y < $channel_north} {
      lappend names "horizontal channel"
    } else {
      lappend names "vertical channel"
    }
  }
  return $names
}
