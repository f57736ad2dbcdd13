# Spare cells

# List the spares of one group as kind, master and index
proc spare_members {} {
  global spare_mix
  set members {}
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $kind $master $index]
    }
  }
  return $members
}

# Count the spare inputs that a group ties low
# Flop clock pins are left out, since they go on a clock net.
proc spare_tied_inputs {} {
  set count 0
  foreach member [spare_members] {
    foreach mterm [[[ord::get_db] findMaster [lindex $member 1]] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr count
      }
    }
  }
  return $count
}

proc spare_tie_count {} {
  global spare_tie_fanout
  return [expr {([spare_tied_inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
}

# Size the square that one group fills at half density
proc spare_footprint {} {
  global spare_tie
  set area 0.0
  set masters [lmap member [spare_members] {lindex $member 1}]
  lappend masters {*}[lrepeat [spare_tie_count] $spare_tie]
  foreach name $masters {
    lassign [master_size $name] width height
    set area [expr {$area + $width * $height}]
  }
  return [expr {sqrt(2.0 * $area)}]
}

# Index the row segments by row, from the core's lower edge
proc spare_rows {} {
  lassign [core_box] core_llx core_lly core_urx core_ury
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set height [microns [$box dy]]
    set index [expr {round(([microns [$box yMin]] - $core_lly) / $height)}]
    dict lappend rows $index [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
  }
  return [list $height $rows]
}

# List the boxes of the macros and partitions with their halos
proc spare_macro_boxes {} {
  global macro_masters macro_halo block_halo
  set boxes {}
  foreach inst [placed_macros] {
    set halo [expr {[[$inst getMaster] getName] in $macro_masters ? $macro_halo : $block_halo}]
    lassign [inst_box $inst] llx lly urx ury
    lappend boxes [list [expr {$llx - $halo}] [expr {$lly - $halo}] [expr {$urx + $halo}] [expr {$ury + $halo}]]
  }
  return $boxes
}

# List the boxes that no group may touch
# An SRAM's pin edge keeps a band 3 um wider than its pin keep-out clear, since
# the hold buffers of its inputs go there.
proc spare_blocked_boxes {} {
  global macro_masters macro_pin_keepout
  set boxes [spare_macro_boxes]
  set band [expr {$macro_pin_keepout + 3.0}]
  foreach inst [placed_macros] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    lassign [inst_box $inst] llx lly urx ury
    if {[macro_pin_side $inst] eq "left"} {
      lappend boxes [list [expr {$llx - $band}] $lly $llx $ury]
    } else {
      lappend boxes [list $urx $lly [expr {$urx + $band}] $ury]
    }
  }
  foreach keepout [spare_keepouts] {
    lassign $keepout name llx lly urx ury
    puts [format "  keep-out %-36s %7.2f %7.2f %7.2f %7.2f" $name $llx $lly $urx $ury]
    lappend boxes [list $llx $lly $urx $ury]
  }
  return $boxes
}

# Tell whether a point lies in a row segment
proc spare_in_rows {rows x y} {
  lassign [core_box] core_llx core_lly
  lassign $rows height segments
  set index [expr {int(floor(($y - $core_lly) / $height))}]
  if {![dict exists $segments $index]} {
    return 0
  }
  foreach segment [dict get $segments $index] {
    if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
      return 1
    }
  }
  return 0
}

proc spare_in_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      return 1
    }
  }
  return 0
}

# Tell whether a group's square around x y lies wholly in free rows
proc spare_square_free {rows blocked side x y} {
  lassign [core_box] core_llx core_lly
  lassign $rows height segments
  set llx [expr {$x - $side / 2.0}]
  set lly [expr {$y - $side / 2.0}]
  set urx [expr {$x + $side / 2.0}]
  set ury [expr {$y + $side / 2.0}]
  foreach box $blocked {
    if {$llx < [lindex $box 2] && $urx > [lindex $box 0] && $lly < [lindex $box 3] && $ury > [lindex $box 1]} {
      return 0
    }
  }
  set first [expr {int(floor(($lly - $core_lly) / $height))}]
  set last [expr {int(ceil(($ury - $core_lly) / $height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set covered 0
    if {[dict exists $segments $index]} {
      foreach segment [dict get $segments $index] {
        if {$llx >= [lindex $segment 0] && $urx <= [lindex $segment 1]} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# Give the Manhattan distance from a point to the nearest of some points
proc spare_distance {points x y} {
  set nearest Inf
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Intersect two lists of spans
proc spare_spans_and {spans others} {
  set result {}
  foreach span $spans {
    foreach other $others {
      set low [expr {max([lindex $span 0], [lindex $other 0])}]
      set high [expr {min([lindex $span 1], [lindex $other 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# Take a stretch out of a list of spans
proc spare_spans_cut {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span left right
    if {$high <= $left || $low >= $right} {
      lappend result $span
      continue
    }
    if {$low > $left} {
      lappend result [list $left $low]
    }
    if {$high < $right} {
      lappend result [list $high $right]
    }
  }
  return $result
}

# List the centers at which a group square fits
# A square starts on a row edge, and centers step 0.5 um across, so that the
# narrow strips of the floorplan are found. One center is kept in each square
# micron.
proc spare_centers {rows blocked side} {
  lassign [core_box] core_llx core_lly
  lassign $rows height segments
  set span_rows [expr {int(ceil($side / $height - 1e-6))}]
  set last [tcl::mathfunc::max {*}[dict keys $segments]]
  set centers {}
  set taken [dict create]
  for {set first 0} {$first + $span_rows - 1 <= $last} {incr first} {
    set lly [expr {$core_lly + $first * $height}]
    set ury [expr {$lly + $side}]
    set spans {{-1e9 1e9}}
    for {set index $first} {$index < $first + $span_rows} {incr index} {
      if {![dict exists $segments $index]} {
        set spans {}
        break
      }
      set spans [spare_spans_and $spans [lmap segment [dict get $segments $index] {lrange $segment 0 1}]]
    }
    foreach box $blocked {
      if {[lindex $box 1] < $ury && [lindex $box 3] > $lly} {
        set spans [spare_spans_cut $spans [lindex $box 0] [lindex $box 2]]
      }
    }
    set y [expr {$lly + $side / 2.0}]
    foreach span $spans {
      for {set x [expr {[lindex $span 0] + $side / 2.0}]} {$x <= [lindex $span 1] - $side / 2.0} {set x [expr {$x + 0.5}]} {
        set key [list [expr {int($x)}] [expr {int($y)}]]
        if {![dict exists $taken $key]} {
          dict set taken $key 1
          lappend centers [list $x $y]
        }
      }
    }
  }
  return $centers
}

# Choose the group points
# A staggered lattice whose rows stand one pitch apart, with points two
# pitches apart in a row, reaches every spot within one pitch (Manhattan). The
# pitch starts at the reach less a margin for the spread of a group and
# shrinks until there are enough groups. Points are added where the lattice
# leaves free rows out of reach.
proc plan_spare_points {} {
  global spare_reach spare_min_count
  lassign [core_box] core_llx core_lly core_urx core_ury
  set rows [spare_rows]
  set blocked [spare_blocked_boxes]
  set macros [spare_macro_boxes]
  set side [spare_footprint]
  set reach [expr {$spare_reach - 5.0}]
  set needed [expr {int(ceil(double($spare_min_count) / [llength [spare_members]]))}]

  # Sample the rows every 2 um
  # The pin bands and keep-outs are not free, and their samples are only
  # reported.
  set samples {}
  set reserved {}
  for {set y [expr {$core_lly + 1.0}]} {$y < $core_ury} {set y [expr {$y + 2.0}]} {
    for {set x [expr {$core_llx + 1.0}]} {$x < $core_urx} {set x [expr {$x + 2.0}]} {
      if {![spare_in_rows $rows $x $y] || [spare_in_boxes $macros $x $y]} {
        continue
      }
      if {[spare_in_boxes $blocked $x $y]} {
        lappend reserved [list $x $y]
      } else {
        lappend samples [list $x $y]
      }
    }
  }
  set centers [spare_centers $rows $blocked $side]
  puts [format "Spare plan: %d free samples, %d reserved, %d possible group centers, group square %.2f um" \
    [llength $samples] [llength $reserved] [llength $centers] $side]

  set pitch $reach
  while {1} {
    # Keep the lattice points whose square is free
    set points {}
    set row 0
    for {set y [expr {$core_lly + $pitch / 2.0}]} {$y < $core_ury} {set y [expr {$y + $pitch}]} {
      set x [expr {$core_llx + $pitch / 2.0 + ($row % 2) * $pitch}]
      for {} {$x < $core_urx} {set x [expr {$x + 2.0 * $pitch}]} {
        if {[spare_square_free $rows $blocked $side $x $y]} {
          lappend points [list $x $y]
        }
      }
      incr row
    }
    set lattice [llength $points]

    # Add the center that reaches most of the uncovered samples
    set uncovered [lmap sample $samples {
      expr {[spare_distance $points {*}$sample] > $reach ? $sample : [continue]}
    }]
    set unreachable {}
    while {[llength $uncovered] > 0} {
      lassign [lindex $uncovered 0] sample_x sample_y
      set nearby [lmap sample $uncovered {
        expr {abs([lindex $sample 0] - $sample_x) + abs([lindex $sample 1] - $sample_y) <= 2 * $reach ? $sample : [continue]}
      }]
      set best {}
      set best_count 0
      foreach center $centers {
        lassign $center x y
        if {abs($x - $sample_x) + abs($y - $sample_y) > $reach} {
          continue
        }
        set count 0
        foreach sample $nearby {
          if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best $center
          set best_count $count
        }
      }
      if {$best eq ""} {
        lappend unreachable [lindex $uncovered 0]
        set uncovered [lrange $uncovered 1 end]
        continue
      }
      lappend points $best
      set uncovered [lmap sample $uncovered {
        expr {[spare_distance [list $best] {*}$sample] > $reach ? $sample : [continue]}
      }]
    }
    set added [expr {[llength $points] - $lattice}]

    # Drop the points whose samples other points reach too, the last added first
    set reached [lmap sample $samples {expr {$sample in $unreachable ? [continue] : $sample}}]
    for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
      set others [lreplace $points $index $index]
      lassign [lindex $points $index] x y
      set needed_here 0
      foreach sample $reached {
        if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach
            && [spare_distance $others {*}$sample] > $reach} {
          set needed_here 1
          break
        }
      }
      if {!$needed_here} {
        set points $others
      }
    }
    puts [format "  pitch %.1f um: %d lattice points, %d added for reach, %d dropped, %d needed" \
      $pitch $lattice $added [expr {$lattice + $added - [llength $points]}] $needed]
    if {[llength $points] >= $needed} {
      break
    }
    set pitch [expr {$pitch - 0.5}]
    if {$pitch < $side} {
      error "no pitch above the group size gives $needed spare groups"
    }
  }

  # Report the reach of the plan
  set farthest 0.0
  foreach sample $samples {
    if {$sample ni $unreachable} {
      set farthest [expr {max($farthest, [spare_distance $points {*}$sample])}]
    }
  }
  puts [format "  reach: every free sample within %.1f um of a group point (limit %.1f um)" $farthest $reach]
  report_spare_reach "free samples out of any group's reach" $unreachable $points
  report_spare_reach "reserved samples farther than the limit" \
    [lmap sample $reserved {expr {[spare_distance $points {*}$sample] > $reach ? $sample : [continue]}}] $points
  return [lsort -real -index 1 [lsort -real -index 0 $points]]
}

# Report samples by 10 um column, with the farthest distance to a group point
proc report_spare_reach {title samples points} {
  if {[llength $samples] == 0} {
    return
  }
  set worst 0.0
  set columns [dict create]
  foreach sample $samples {
    lassign $sample x y
    set worst [expr {max($worst, [spare_distance $points $x $y])}]
    dict lappend columns [expr {int($x / 10) * 10}] $y
  }
  puts [format "  reach: %d %s (%.0f um2), the farthest %.1f um off" \
    [llength $samples] $title [expr {4.0 * [llength $samples]}] $worst]
  foreach x [lsort -integer [dict keys $columns]] {
    set ys [dict get $columns $x]
    puts [format "    x %3d to %3d um, y %5.1f to %5.1f um: %3d samples" $x [expr {$x + 10}] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [llength $ys]]
  }
}

# Collect the clock net and location of every register
proc spare_register_clocks {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        lappend registers [list [microns $x] [microns $y] [$iterm getNet]]
      }
    }
  }
  return $registers
}

# Find the clock net of the register nearest to x y
proc spare_nearest_clock {registers x y} {
  set best {}
  foreach register $registers {
    lassign $register register_x register_y net
    set distance [expr {hypot($register_x - $x, $register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Lay the cells of a group into its square on the rows
# The cells go to the square's rows in turn and stand a cell width apart,
# which fills the square at about half density. The detailed placement then
# makes them legal.
proc spread_spare_cells {cells rows side x y} {
  lassign [core_box] core_llx core_lly
  lassign $rows height segments
  set site 0.054
  set left [expr {$core_llx + ceil(($x - $side / 2.0 - $core_llx) / $site) * $site}]
  set first [expr {int(ceil(($y - $side / 2.0 - $core_lly) / $height - 1e-6))}]
  set count [expr {max(1, int(floor($side / $height)))}]
  set cursors [lrepeat $count $left]
  set turn 0
  foreach cell $cells {
    set inst [lindex $cell 0]
    set row [expr {$turn % $count}]
    set index [expr {$first + $row}]
    set cursor [lindex $cursors $row]
    $inst setOrient [lindex [dict get $segments $index] 0 2]
    $inst setLocation [dbu $cursor] [dbu [expr {$core_lly + $index * $height}]]
    $inst setPlacementStatus PLACED
    lset cursors $row [expr {$cursor + 2 * [microns [[$inst getMaster] getWidth]]}]
    incr turn
  }
}

# Insert the spare groups at the planned points
proc insert_spare_groups {} {
  global spare_tie spare_tie_fanout spare_flop_clock
  set block [ord::get_db_block]
  set db [ord::get_db]
  puts "Spare groups"
  set points [plan_spare_points]
  set regions [spare_region_names $points]
  set rows [spare_rows]
  set side [spare_footprint]
  set tie_count [spare_tie_count]
  if {$spare_flop_clock eq "nearest"} {
    set registers [spare_register_clocks]
  } else {
    set port [$block findBTerm $spare_flop_clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "no clock port $spare_flop_clock for the spare flops"
    }
    set flop_clock [$port getNet]
  }

  set groups {}
  foreach point $points region $regions {
    set group [format g%02d [llength $groups]]
    lassign $point x y
    set cells {}
    set untouched {}

    # Add the tie cells
    set tie_nets {}
    for {set index 0} {$index < $tie_count} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie_$index]
      set net [odb::dbNet_create $block spare_${group}_lo_$index]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend tie_nets $net
      lappend cells [list $tie tie $spare_tie [$net getName]]
      lappend untouched [$tie getName] [$net getName]
    }

    # Add the spares, inputs on the ties in turn and clocks on a clock net
    if {$spare_flop_clock eq "nearest"} {
      set flop_clock [spare_nearest_clock $registers $x $y]
    }
    set load 0
    foreach member [spare_members] {
      lassign $member kind master index
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$index]
      set used {}
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $flop_clock
        } elseif {[$mterm getSigType] eq "SIGNAL"} {
          set net [lindex $tie_nets [expr {$load / $spare_tie_fanout}]]
          $iterm connect $net
          lappend used [$net getName]
          incr load
        }
      }
      if {![[$inst getMaster] isSequential]} {
        lappend untouched [$inst getName]
      }
      lappend cells [list $inst $kind $master [join [lsort -unique $used] ,]]
    }
    puts [format "  %s %-28s at %7.2f %7.2f, flops on %s" $group $region $x $y [$flop_clock getName]]

    # Keep the resizer off every spare but the flops
    # A flop under dont_touch stops the tree builder, so the flops stay free.
    set_dont_touch $untouched
    spread_spare_cells $cells $rows $side $x $y
    lappend groups [list $group $region $x $y $cells]
  }
  return $groups
}

# Fix the spares where the legalizer put them
proc fix_spare_groups {groups} {
  foreach group $groups {
    foreach cell [lindex $group 4] {
      [lindex $cell 0] setPlacementStatus FIRM
    }
  }
}

# Write the spare record and report the groups
proc report_spare_groups {groups path} {
  global spare_regions spare_mix spare_min_count
  set file [open $path w]
  puts $file [join {group region grid_x grid_y instance kind master x y orient ties} \t]
  set by_region [dict create]
  set by_kind [dict create]
  set spares 0
  set flops 0
  set spare_area 0.0
  set tie_area 0.0
  set largest 0.0
  set largest_name {}
  foreach group $groups {
    lassign $group name region grid_x grid_y cells
    dict incr by_region $region
    foreach cell $cells {
      lassign $cell inst kind master ties
      lassign [$inst getLocation] x y
      set box [$inst getBBox]
      puts $file [join [list $name $region [format %.3f $grid_x] [format %.3f $grid_y] [$inst getName] \
        $kind $master [format %.3f [microns $x]] [format %.3f [microns $y]] [$inst getOrient] $ties] \t]
      lassign [master_size $master] width height
      if {$kind eq "tie"} {
        set tie_area [expr {$tie_area + $width * $height}]
      } else {
        set spare_area [expr {$spare_area + $width * $height}]
        dict incr by_kind $kind
        incr spares
        if {[[$inst getMaster] isSequential]} {
          incr flops
        }
      }
      set move [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $grid_x) \
        + abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $grid_y)}]
      if {$move > $largest} {
        set largest $move
        set largest_name [$inst getName]
      }
    }
  }
  close $file

  puts [format "Spare summary: %d groups, %d spares (at least %d), %d ties" \
    [llength $groups] $spares $spare_min_count [expr {[llength $groups] * [spare_tie_count]}]]
  foreach region $spare_regions {
    set count [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]
    puts [format "  %-28s %3d groups" $region $count]
  }
  foreach {kind master count} $spare_mix {
    puts [format "  %-6s %-22s %4d" $kind $master [dict get $by_kind $kind]]
  }
  puts [format "  flops %d of %d spares (%.1f%%)" $flops $spares [expr {100.0 * $flops / $spares}]]
  puts [format "  area of spares %.2f um2, of ties %.2f um2" $spare_area $tie_area]
  puts [format "  largest move from the grid point %.2f um (%s)" $largest $largest_name]
  puts "Wrote $path"
}
