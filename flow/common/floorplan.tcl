# Floorplan helpers

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Find the one instance of a master
proc macro_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc placed_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# List the boxes of the placed partitions and of the placed SRAMs
proc placed_block_boxes {} {
  global block_master macro_masters
  set partitions {}
  set macros {}
  foreach inst [placed_macros] {
    set name [[$inst getMaster] getName]
    if {$name eq $block_master} {
      lappend partitions [inst_box $inst]
    } elseif {$name in $macro_masters} {
      lappend macros [inst_box $inst]
    }
  }
  return [list $partitions $macros]
}

# Place a macro with its lower left corner at x y
# The corner is put on the site grid across and on the M4 pitch upward, so
# that the macro's M4 pins sit on tracks.
proc place_macro_corner {inst x y orientation} {
  set x [snap_near $x 0.054]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-20s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
}

# Move x to the nearest site at which an M5 track runs along a macro's west edge
# The router then reaches the macro's M4 pins from a via just off the edge.
# A track that crosses the middle of a pin draws the vias into the pin, where
# their M4 pads meet the macro's supply pins.
proc on_edge_track {x} {
  lassign [layer_grid [[ord::get_db_tech] findLayer M5]] pitch offset
  set site 0.054
  set best {}
  for {set step -8} {$step <= 8} {incr step} {
    set candidate [expr {[snap_near $x $site] + $step * $site}]
    set off [expr {fmod($candidate - $offset + 100 * $pitch, $pitch)}]
    if {min($off, $pitch - $off) < 1e-4 && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no site near $x meets an M5 track"
  }
  return $best
}

# Tell on which side of a placed macro its signal pins lie
proc macro_pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$sum / $count < $middle} {
    return left
  }
  return right
}

# List the strips of a given width along the pin edges of the macros
proc macro_pin_strips {width} {
  global macro_masters
  lassign [core_box] core_llx core_lly core_urx core_ury
  set strips {}
  foreach inst [placed_macros] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    lassign [inst_box $inst] llx lly urx ury
    if {[macro_pin_side $inst] eq "left"} {
      set x1 [expr {max($core_llx, $llx - $width)}]
      set x2 $llx
    } else {
      set x1 $urx
      set x2 [expr {min($core_urx, $urx + $width)}]
    }
    lappend strips [list $inst $x1 $lly $x2 $ury]
  }
  return $strips
}

# Keep a strip along the pin edge of every macro free of placement
# The strip keeps its rows and taps for the hold buffers of the macro's pins.
# The blockage is hard through placement and is made soft once the cells are
# legal, so that the later repair can put those buffers there.
proc block_macro_pin_edges {width} {
  set block [ord::get_db_block]
  foreach strip [macro_pin_strips $width] {
    lassign $strip inst x1 y1 x2 y2
    odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    puts [format "  pin keep-out of %s from %.3f to %.3f" [$inst getName] $x1 $x2]
  }
}

# Find the stretches of the south or north die edge that no macro covers
proc free_stretches {edge clearance} {
  lassign [die_box] die_llx die_lly die_urx die_ury
  lassign [core_box] core_llx core_lly core_urx core_ury
  set covered {}
  foreach inst [placed_macros] {
    lassign [inst_box $inst] llx lly urx ury
    if {($edge eq "bottom" && $lly - $core_lly < 1.0) || ($edge eq "top" && $core_ury - $ury < 1.0)} {
      lappend covered [list [expr {$llx - $clearance}] [expr {$urx + $clearance}]]
    }
  }
  set covered [lsort -real -index 0 $covered]
  set stretches {}
  set start [expr {$core_llx + $clearance}]
  foreach span $covered {
    lassign $span left right
    if {$left > $start} {
      lappend stretches [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  set end [expr {$core_urx - $clearance}]
  if {$end > $start} {
    lappend stretches [list $start $end]
  }
  return $stretches
}

# Spread pins evenly over stretches of a horizontal die edge, in list order
proc spread_pins {pins stretches edge layer} {
  lassign [die_box] die_llx die_lly die_urx die_ury
  set y [expr {$edge eq "bottom" ? $die_lly : $die_ury}]
  set length 0.0
  foreach span $stretches {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$length / [llength $pins]}]
  set position [expr {$step / 2.0}]
  foreach pin $pins {
    set along $position
    foreach span $stretches {
      lassign $span left right
      if {$along <= $right - $left} {
        set x [expr {$left + $along}]
        break
      }
      set along [expr {$along - ($right - $left)}]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Put a cell at a legal site near x y and keep it there through placement
proc fix_cell_near {inst x y} {
  set target [dbu $y]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set distance [expr {abs([lindex [$row getOrigin] 1] - $target)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set site_width [[$best getSite] getWidth]
  lassign [$best getOrigin] row_x row_y
  set column [expr {round(([dbu $x] - $row_x) / double($site_width))}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {$row_x + $column * $site_width}] $row_y
  $inst setPlacementStatus FIRM
  puts [format "  %-40s fixed at %8.3f %8.3f" [$inst getName] [microns [expr {$row_x + $column * $site_width}]] [microns $row_y]]
}

# Find the placed cells of each row, by the row's lower edge
proc cells_by_row {} {
  set by_row [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
  }
  return $by_row
}

# Find the free site nearest to x for a cell of the given width
proc free_site {row_box site_width width x occupied} {
  set first [$row_box xMin]
  set column [expr {round(($x - $first) / double($site_width))}]
  set last_column [expr {([$row_box xMax] - $width - $first) / $site_width}]
  for {set step 0} {$step <= $last_column} {incr step} {
    foreach candidate [list [expr {$column - $step}] [expr {$column + $step}]] {
      if {$candidate < 0 || $candidate > $last_column} {
        continue
      }
      set left [expr {$first + $candidate * $site_width}]
      set right [expr {$left + $width}]
      set clear 1
      foreach span $occupied {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $left
      }
    }
  }
  return {}
}

# Place a cell at the free site nearest to x y, searching nearby rows
# Occupied spans are kept by row in the dictionary that the caller passes by
# name, so that many cells can be placed without rereading the design.
proc place_cell_near {inst x y occupancy_name {row_reach 12}} {
  upvar 1 $occupancy_name occupancy
  set width [[$inst getMaster] getWidth]
  set target_x [dbu $x]
  set target_y [dbu $y]
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {$distance <= $row_reach * [$box dy]} {
      lappend candidates [list $distance $row]
    }
  }
  set best {}
  foreach entry [lsort -integer -index 0 $candidates] {
    lassign $entry distance row
    set box [$row getBBox]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      break
    }
    set spans {}
    if {[dict exists $occupancy [$box yMin]]} {
      set spans [dict get $occupancy [$box yMin]]
    }
    set clamped [expr {min(max($target_x, [$box xMin]), [$box xMax] - $width)}]
    if {$clamped < [$box xMin]} {
      continue
    }
    set site_x [free_site $box [[$row getSite] getWidth] $width $clamped $spans]
    if {$site_x eq ""} {
      continue
    }
    set cost [expr {$distance + abs($site_x - $target_x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $site_x]
    }
  }
  if {$best eq ""} {
    error "no free site near [format {%.2f %.2f} $x $y] for [$inst getName]"
  }
  lassign $best cost row site_x
  set row_y [[$row getBBox] yMin]

  # Free a cell that an earlier step placed here, so that it can move again
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
  dict lappend occupancy $row_y [list $site_x [expr {$site_x + $width}]]
}

# Collect the occupied spans of every row
proc row_occupancy {} {
  set occupancy [dict create]
  dict for {row_y cells} [cells_by_row] {
    foreach cell $cells {
      dict lappend occupancy $row_y [lrange $cell 0 1]
    }
  }
  return $occupancy
}

# Open the pin keep-outs to repair buffers
proc soften_blockages {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setSoft
  }
}
