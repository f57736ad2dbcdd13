# Top register and bank trees

# Build the top's register tree and the APB clock's tree
set apb_net [[$block findBTerm apb_pclk] getNet]
clock_tree_synthesis -clk_nets [list [$top_net getName] [$apb_net getName]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# Move tree stages out of the bank gaps' reach
# A stage in a channel between bank columns, at the height of a gap between
# two stacked banks, is reached by an M4 jog along the gap, below the clock
# layers. Such stages move up or down to face a bank instead.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend bank_boxes [inst_box $inst]
  }
}
set gap_bands {}
foreach lower $bank_boxes {
  foreach upper $bank_boxes {
    set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
    if {abs([lindex $upper 0] - [lindex $lower 0]) < 0.001 && $gap > 0 && $gap < 2 * $macro_halo + 1.0} {
      lappend gap_bands [list [lindex $lower 3] [lindex $upper 1]]
    }
  }
}
set gap_bands [lsort -unique $gap_bands]
set array_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
set array_east [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
set occupancy [row_occupancy]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [inst_box $inst] llx lly urx ury
  if {$llx < $array_west || $urx > $array_east} {
    continue
  }
  foreach band $gap_bands {
    lassign $band band_low band_high
    if {$ury > $band_low - 1.0 && $lly < $band_high + 1.0} {
      if {($lly + $ury) / 2.0 < ($band_low + $band_high) / 2.0} {
        set target_y [expr {$band_low - 1.0 - ($ury - $lly)}]
      } else {
        set target_y [expr {$band_high + 1.0}]
      }
      place_cell_near $inst $llx $target_y occupancy
      incr moved
      break
    }
  }
}
puts "Moved $moved tree stages away from the gaps between stacked banks"

# Move the upper tree stages out of the bank array
# The rows in the channels between bank columns are fed by the grid at few
# points, and a large stage that drives other buffers drew 1.73% of static
# drop on VSS there. Such stages move to the nearer side of the array, level
# with where they stood.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [inst_box $inst] llx lly urx ury
  if {$urx < $array_west || $llx > $array_east} {
    continue
  }
  set drives_registers 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
        set drives_registers 1
      }
    }
  }
  if {$drives_registers} {
    continue
  }
  if {$llx - $array_west < $array_east - $urx} {
    set target_x [expr {$array_west - 1.0 - ($urx - $llx)}]
  } else {
    set target_x [expr {$array_east + 1.0}]
  }
  place_cell_near $inst $target_x $lly occupancy
  incr moved
}
puts "Moved $moved upper tree stages out of the bank array"

# Tap the bank branch at the root of the register tree
# The banks then share the trunk, the top branch, its matching delay and a
# tap buffer with the registers that launch into them. Below the tree's first
# stage too little latency is left for the branch gate, the bank tree and the
# bank gates. The tap buffer abuts the root buffer's input, because a net
# that reaches a gate's clock pin is routed below the clock layers and must
# stay within a pin's stub.
set root_loads [lmap iterm [$top_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $root_loads] != 1} {
  error "the register tree's root net [$top_net getName] has [llength $root_loads] loads, not one root buffer"
}
set root_input [lindex $root_loads 0]
set root [$root_input getInst]
set root_box [$root getBBox]
$root setPlacementStatus FIRM
set tap_occupancy [dict create]
dict lappend tap_occupancy [$root_box yMin] [list [$root_box xMin] [$root_box xMax]]
set tap_master [[ord::get_db] findMaster $clock_tap_buffer]
set tap_x [microns [expr {[$root_box xMin] - [$tap_master getWidth]}]]
set tap_net [add_clock_buffer clock_bank_tap $tap_master $top_net $tap_x [microns [$root_box yMin]] tap_occupancy]
$root_input disconnect
$root_input connect $tap_net

# Stack the branch gate on the tap buffer, its clock pin over the buffer's output
set tap [$block findInst clock_bank_tap]
lassign [[$tap findITerm Y] getAvgXY] found output_x output_y
$branch_gate swapMaster [[ord::get_db] findMaster $clock_branch_gate]
$branch_gate setLocation 0 0
lassign [$branch_clock getAvgXY] found clock_x clock_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
place_cell_near $branch_gate [microns [expr {$output_x - $clock_x}]] \
  [microns [expr {[[$tap getBBox] yMin] + $row_height}]] tap_occupancy
$branch_clock connect $tap_net

# Move the root, the tap buffer and the branch gate together clear of fixed cells
# The tap and the gate are placed against the root alone, and a tap cell or a
# spare group can be fixed where either lands. The three keep their relative
# places, which the stub rule of the clock layers needs.
set stack [list $root $tap $branch_gate]
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
lassign [$root getLocation] root_x root_y
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {$inst in $stack || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - $root_x) < [dbu 60.0] && abs([$box yMin] - $root_y) < [dbu 12.0]} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set relative {}
foreach inst $stack {
  lassign [$inst getLocation] x y
  lappend relative [list $inst [expr {$x - $root_x}] [expr {$y - $root_y}]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set candidates {}
for {set row_step -4} {$row_step <= 4} {incr row_step} {
  for {set site_step -80} {$site_step <= 80} {incr site_step} {
    lappend candidates [list [expr {abs($site_step) * $site_width + abs($row_step) * $row_height}] $site_step $row_step]
  }
}
set moved_to {}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate cost site_step row_step
  set clear 1
  set places {}
  foreach entry $relative {
    lassign $entry inst dx dy
    set x [expr {$root_x + $site_step * $site_width + $dx}]
    set y [expr {$root_y + $row_step * $row_height + $dy}]
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set on_row ""
    if {[dict exists $rows_by_y $y]} {
      foreach row [dict get $rows_by_y $y] {
        set row_box [$row getBBox]
        if {$x >= [$row_box xMin] && $right <= [$row_box xMax]} {
          set on_row $row
        }
      }
    }
    if {$on_row eq ""} {
      set clear 0
      break
    }
    foreach box $fixed_boxes {
      if {$x < [lindex $box 2] && $right > [lindex $box 0] && $y < [lindex $box 3] && $y + $row_height > [lindex $box 1]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      break
    }
    lappend places [list $inst $x $y [$on_row getOrient]]
  }
  if {$clear} {
    set moved_to [list $site_step $row_step]
    foreach place $places {
      lassign $place inst x y orient
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
    break
  }
}
if {$moved_to eq ""} {
  error "no place near the register tree's root where it, clock_bank_tap and the branch gate clear the fixed cells"
}
puts "Register tree root moved by [lindex $moved_to 0] sites and [lindex $moved_to 1] rows to clear fixed cells"
set tap_box [$tap getBBox]
puts [format "Branch gate tapped below clock_bank_tap at %.1f %.1f" [microns [$tap_box xMin]] [microns [$tap_box yMin]]]

# Build the bank tree by hand, one buffer to a column of banks
# The tree builder took three stages and some 130 ps below the branch gate,
# more than the register tree leaves below the tap. A column's gates stand on
# one line beside its macros, so one buffer in the middle of the column
# reaches all of them.
set columns [dict create]
foreach gate $bank_gates {
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  dict lappend columns [expr {round([microns $x])}] $gate
}
# Join columns whose gates stand within a micron of each other
# Legalization can leave one gate of a column a site aside, which rounds to
# a column of its own.
set joined [dict create]
foreach {column gates} $columns {
  set home $column
  foreach other [dict keys $joined] {
    if {abs($other - $column) <= 1} {
      set home $other
      break
    }
  }
  dict lappend joined $home {*}$gates
}
set columns $joined

set column_master [[ord::get_db] findMaster $bank_column_buffer]
set index 0
foreach {column column_gates} $columns {

  # Cut a tall column into parts along its height, one buffer each
  set parts [list $column_gates]
  if {$bank_column_parts > 1 && [llength $column_gates] >= $bank_column_parts} {
    set sorted [lsort -real -index 1 [lmap gate $column_gates {
      list $gate [microns [lindex [[$gate findITerm CLK] getAvgXY] 2]]
    }]]
    set count [llength $sorted]
    set parts {}
    for {set part 0} {$part < $bank_column_parts} {incr part} {
      set first [expr {$part * $count / $bank_column_parts}]
      set last [expr {($part + 1) * $count / $bank_column_parts - 1}]
      lappend parts [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
    }
  }

  foreach gates $parts {
    set sum_y 0.0
    foreach gate $gates {
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      set sum_y [expr {$sum_y + [microns $y]}]
    }
    set column_net [add_clock_buffer clock_bank_column_$index $column_master $bank_net $column [expr {$sum_y / [llength $gates]}] occupancy]
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $column_net
    }
    puts [format "  clock_bank_column_%d at x = %d um drives %d bank gates" $index $column [llength $gates]]
    incr index
  }
}

# Feed each bank gate through a buffer beside it
# The router keeps a net that reaches a gate's clock pin off the clock layers,
# so the bank tree's leaf nets end on these buffers and only the short net to
# the gate is left to the lower layers. Each buffer abuts its gate on the side
# of the gate's clock pin, so that the net stays within the stub length of the
# clock layer rule. The gates are put on rows first, and only the gates and
# these buffers keep their sites, so legalization moves other cells out of the
# way.
set gate_buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
set gate_occupancy [dict create]
foreach gate $bank_gates {
  lassign [$gate getLocation] gate_x gate_y
  place_cell_near $gate [microns $gate_x] [microns $gate_y] gate_occupancy
}
set index 0
foreach gate $bank_gates {
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set buffer_x [microns [expr {[[$gate getBBox] xMin] - [$gate_buffer_master getWidth]}]]
  set buffer_y [microns [[$gate getBBox] yMin]]
  $clock_pin disconnect
  set gate_net [add_clock_buffer clock_gate_buffer_$index $gate_buffer_master $leaf_net $buffer_x $buffer_y gate_occupancy]
  $clock_pin connect $gate_net
  incr index
}
puts "Fed $index bank clock gates through buffers of their own"
