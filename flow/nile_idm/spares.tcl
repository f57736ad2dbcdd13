# Top spare queries

set spare_regions {{west ring} {south ring} {north ring} {vertical channel} {horizontal channel} \
  steering {bank columns} readout {frame control and registers}}

# Find the edges of the partitions, the channels and the bank array
proc spare_floorplan_edges {} {
  global block_master macro_masters
  set partitions {}
  set banks {}
  foreach inst [placed_macros] {
    set name [[$inst getMaster] getName]
    if {$name eq $block_master} {
      lappend partitions [inst_box $inst]
    } elseif {$name in $macro_masters} {
      lappend banks [inst_box $inst]
    }
  }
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
  global macro_masters clock_macro_gate clock_macro_buffer
  set block [ord::get_db_block]
  set boxes {}

  # Box the register tree's root
  # The root lands near the middle of the top's own registers on the sample
  # clock. The box reaches 30 um west, toward the root's driver in the channel,
  # because the root stood 14 um west of that middle in release 1.2, and spare
  # groups close by pushed it further west, where the branch gate stacked on it
  # overlapped a tap cell. It reaches 2.5 um north and south, since the root,
  # its tap buffer and the branch gate take three rows, and a taller box can
  # close both strips of the horizontal channel to the groups that serve it.
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$block findBTerm clk_smp] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
    incr count
  }
  set root_x [expr {$sum_x / $count}]
  set root_y [expr {$sum_y / $count}]
  puts [format "  %d registers on clk_smp, centroid at %.1f %.1f" $count $root_x $root_y]
  lappend boxes [list "register tree root" [expr {$root_x - 30.0}] [expr {$root_y - 2.5}] \
    [expr {$root_x + 12.0}] [expr {$root_y + 2.5}]]

  # Box the channel crossing
  set edges [spare_floorplan_edges]
  set crossing_x [expr {([dict get $edges channel_west] + [dict get $edges channel_east]) / 2.0}]
  set crossing_y [expr {([dict get $edges channel_south] + [dict get $edges channel_north]) / 2.0}]
  lappend boxes [list "channel crossing" [expr {$crossing_x - 8.0}] [expr {$crossing_y - 8.0}] \
    [expr {$crossing_x + 8.0}] [expr {$crossing_y + 8.0}]]

  # Box each bank gate where the tree stage will put it
  # The gate goes 1.5 um off its bank's clock pin, and its buffer abuts it on
  # the far side.
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set reach [expr {1.5 + [lindex [master_size $clock_macro_gate] 0] + [lindex [master_size $clock_macro_buffer] 0]}]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set macro [$iterm getInst]
      if {[[$macro getMaster] getName] ni $macro_masters} {
        continue
      }
      lassign [inst_box $macro] llx lly urx ury
      lassign [$iterm getAvgXY] found x y
      set y [microns $y]
      if {[macro_pin_side $macro] eq "left"} {
        set x1 [expr {$llx - $reach}]
        set x2 $llx
      } else {
        set x1 $urx
        set x2 [expr {$urx + $reach}]
      }
      lappend boxes [list [$inst getName] [expr {$x1 - 4.0}] [expr {$y - 4.0}] \
        [expr {$x2 + 4.0}] [expr {$y + $row_height + 4.0}]]
    }
  }
  return $boxes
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
