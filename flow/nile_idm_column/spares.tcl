# Column derivative spare queries

source [file join $flow_dir common clock.tcl]
source [file join $flow_dir $level geometry.tcl]

set spare_regions {{west ring} {south ring} {north ring} channels {south end} {middle band} \
  {bank columns} {steering side} readout {north end}}

# List the boxes that the spare groups keep clear of
# The tree stage puts cells of its own at these places after the spares are
# fixed: the register tree's root with the tap buffer and the branch gate
# stacked on it, every buffer of the trunk and its branches, the buffer in
# front of each partition clock pin, the buffer of each bank column, and each
# bank clock gate with the buffer that abuts it. A spare group that stood by the
# trunk's first buffer broke the padding rule there.
proc spare_keepouts {} {
  set boxes [list [spare_root_keepout]]

  # Box every trunk buffer
  dict for {name path} [column_clock_paths] {
    set index 0
    foreach point [clock_trunk_points $path] {
      lassign $point x y
      lappend boxes [list "clock $name $index" [expr {$x - 4.0}] [expr {$y - 3.0}] [expr {$x + 4.0}] [expr {$y + 3.0}]]
      incr index
    }
  }

  # Box the strip in front of each bank column across the middle band
  # The tree stage puts one buffer there for each column's bank gates.
  set edges [column_edges]
  lassign [placed_block_boxes] partitions banks
  foreach x [lsort -unique -real [lmap box $banks {lindex $box 0}]] {
    lappend boxes [list "bank column at $x" [expr {$x - 8.0}] [dict get $edges gap_south] $x [dict get $edges gap_north]]
  }

  # Box the buffer in front of each partition clock pin
  foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
    lassign [[[[ord::get_db_block] findInst $name] findITerm clk_smp] getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    lappend boxes [list "clock pin of $name" [expr {$x - 4.0}] [expr {$y - 3.0}] [expr {$x + 4.0}] [expr {$y + 3.0}]]
  }

  return [concat $boxes [spare_bank_gate_keepouts]]
}

# Name the floorplan region of each point
proc spare_region_names {points} {
  set edges [column_edges]
  dict with edges {}
  set names {}
  foreach point $points {
    lassign $point x y
    if {$x < $block_west} {
      lappend names "west ring"
    } elseif {$x <= $block_east} {
      if {$y < $block_south} {
        lappend names "south ring"
      } elseif {$y > $block_north} {
        lappend names "north ring"
      } else {
        lappend names channels
      }
    } elseif {$y > $array_north} {
      lappend names "north end"
    } elseif {$y < $array_south} {
      lappend names "south end"
    } elseif {$y > $gap_south && $y < $gap_north} {
      lappend names "middle band"
    } elseif {$x < $array_west} {
      lappend names "steering side"
    } elseif {$x > $array_east} {
      lappend names readout
    } else {
      lappend names "bank columns"
    }
  }
  return $names
}
