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

# Count the spare inputs that a group ties low, flop clocks included
proc spare_tied_inputs {} {
  set count 0
  foreach member [spare_members] {
    foreach mterm [[[ord::get_db] findMaster [lindex $member 1]] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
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

# Lay out one group in rows no wider than spare_group_width
# The widest cells go first, each into the lowest row with room, and every
# cell keeps a gap of its own width on its right, so that the rows are about
# half full. The offsets follow the members, with the ties last.
proc spare_layout {} {
  global spare_tie spare_group_width
  set masters [lmap member [spare_members] {lindex $member 1}]
  lappend masters {*}[lrepeat [spare_tie_count] $spare_tie]
  set order {}
  foreach name $masters {
    lappend order [list [llength $order] [lindex [master_size $name] 0]]
  }
  set row_height [lindex [master_size $spare_tie] 1]
  set cursors {}
  set offsets [lrepeat [llength $masters] {}]
  set width 0.0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry index cell_width
    if {$cell_width > $spare_group_width} {
      error "[lindex $masters $index] is wider than a spare group may be ($spare_group_width um)"
    }
    set row 0
    while {$row < [llength $cursors] && [lindex $cursors $row] + $cell_width > $spare_group_width + 1e-6} {
      incr row
    }
    if {$row == [llength $cursors]} {
      lappend cursors 0.0
    }
    set x [lindex $cursors $row]
    lset offsets $index [list $x $row]
    set width [expr {max($width, $x + $cell_width)}]
    lset cursors $row [expr {$x + 2 * $cell_width}]
  }
  return [list $width [llength $cursors] $offsets]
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

# List the boxes of the macros and partitions, with or without their halos
proc spare_macro_boxes {{with_halo 1}} {
  global macro_masters macro_halo block_halo
  set boxes {}
  foreach inst [placed_macros] {
    set halo [expr {[[$inst getMaster] getName] in $macro_masters ? $macro_halo : $block_halo}]
    if {!$with_halo} {
      set halo 0.0
    }
    lassign [inst_box $inst] llx lly urx ury
    lappend boxes [list [expr {$llx - $halo}] [expr {$lly - $halo}] [expr {$urx + $halo}] [expr {$ury + $halo}]]
  }
  return $boxes
}

# List the boxes that no group may touch
proc spare_blocked_boxes {} {
  global macro_masters macro_pin_keepout
  set boxes [spare_macro_boxes]

  # Add the pin band of every SRAM
  foreach inst [placed_macros] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    lassign [inst_box $inst] llx lly urx ury
    if {[macro_pin_side $inst] eq "left"} {
      lappend boxes [list [expr {$llx - $macro_pin_keepout}] $lly $llx $ury]
    } else {
      lappend boxes [list $urx $lly [expr {$urx + $macro_pin_keepout}] $ury]
    }
  }

  # Add the places that the clock stage fills
  foreach keepout [spare_keepouts] {
    lassign $keepout name llx lly urx ury
    puts [format "  keep-out %-36s %7.2f %7.2f %7.2f %7.2f" $name $llx $lly $urx $ury]
    lappend boxes [list $llx $lly $urx $ury]
  }
  return $boxes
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

# Give the legal box of a group centred near x y
# The box starts on a site across and on a row edge upward.
proc spare_group_box {rows layout x y} {
  lassign [core_box] core_llx core_lly
  lassign $rows height
  lassign $layout width count
  set site 0.054
  set llx [expr {$core_llx + round(($x - $width / 2.0 - $core_llx) / $site) * $site}]
  set first [expr {round(($y - $count * $height / 2.0 - $core_lly) / $height)}]
  set lly [expr {$core_lly + $first * $height}]
  return [list $llx $lly [expr {$llx + $width}] [expr {$lly + $count * $height}] $first]
}

# Tell whether a group box lies wholly in free rows
proc spare_box_free {rows blocked box} {
  lassign $rows height segments
  lassign $box llx lly urx ury first
  foreach other $blocked {
    if {$llx < [lindex $other 2] && $urx > [lindex $other 0] && $lly < [lindex $other 3] && $ury > [lindex $other 1]} {
      return 0
    }
  }
  set last [expr {$first + round(($ury - $lly) / $height) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set covered 0
    if {[dict exists $segments $index]} {
      foreach segment [dict get $segments $index] {
        if {$llx >= [lindex $segment 0] - 1e-6 && $urx <= [lindex $segment 1] + 1e-6} {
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

# List the centres at which a group fits, bucketed by 5 um square
# A group starts on every row edge and every tenth site across, and once more
# against the east end of each free stretch, so that strips only a little
# wider than a group are found. One centre is kept in each square micron.
proc spare_centers {rows blocked layout} {
  lassign [core_box] core_llx core_lly
  lassign $rows height segments
  lassign $layout width count
  set site 0.054
  set last [tcl::mathfunc::max {*}[dict keys $segments]]
  set buckets [dict create]
  set taken [dict create]
  set total 0
  for {set first 0} {$first + $count - 1 <= $last} {incr first} {
    set lly [expr {$core_lly + $first * $height}]
    set ury [expr {$lly + $count * $height}]
    set spans {{-1e9 1e9}}
    for {set index $first} {$index < $first + $count} {incr index} {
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
    set y [expr {($lly + $ury) / 2.0}]
    foreach span $spans {
      lassign $span low high
      set left [expr {$core_llx + ceil(($low - $core_llx) / $site - 1e-6) * $site}]
      set right [expr {$core_llx + floor(($high - $width - $core_llx) / $site + 1e-6) * $site}]
      if {$right < $left - 1e-6} {
        continue
      }
      set starts {}
      for {set llx $left} {$llx < $right - 1e-6} {set llx [expr {$llx + 10 * $site}]} {
        lappend starts $llx
      }
      lappend starts $right
      foreach llx $starts {
        set x [expr {$llx + $width / 2.0}]
        set key [list [expr {int(floor($x))}] [expr {int(floor($y))}]]
        if {[dict exists $taken $key]} {
          continue
        }
        dict set taken $key 1
        dict lappend buckets [list [expr {int(floor($x / 5.0))}] [expr {int(floor($y / 5.0))}]] [list $x $y]
        incr total
      }
    }
  }
  return [list $total $buckets]
}

# Bucket sample indices by 5 um square
proc spare_sample_buckets {samples} {
  set buckets [dict create]
  set index 0
  foreach sample $samples {
    dict lappend buckets [list [expr {int(floor([lindex $sample 0] / 5.0))}] [expr {int(floor([lindex $sample 1] / 5.0))}]] $index
    incr index
  }
  return $buckets
}

# Find the centre within reach of x y that reaches the most samples still out of reach
# One centre of each 5 um square is tried, the one nearest x y.
proc spare_best_center {centers x y reach samples sample_buckets distances} {
  lassign $centers total buckets
  set column [expr {int(floor($x / 5.0))}]
  set row [expr {int(floor($y / 5.0))}]
  set rings [expr {int(ceil($reach / 5.0)) + 1}]
  set best {}
  set best_count -1
  set best_distance Inf
  for {set i [expr {$column - $rings}]} {$i <= $column + $rings} {incr i} {
    for {set j [expr {$row - $rings}]} {$j <= $row + $rings} {incr j} {
      if {![dict exists $buckets [list $i $j]]} {
        continue
      }
      set candidate {}
      set candidate_distance Inf
      foreach center [dict get $buckets [list $i $j]] {
        set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
        if {$distance <= $reach && $distance < $candidate_distance} {
          set candidate $center
          set candidate_distance $distance
        }
      }
      if {$candidate eq ""} {
        continue
      }
      lassign $candidate center_x center_y
      set count 0
      for {set a [expr {$i - $rings}]} {$a <= $i + $rings} {incr a} {
        for {set b [expr {$j - $rings}]} {$b <= $j + $rings} {incr b} {
          if {![dict exists $sample_buckets [list $a $b]]} {
            continue
          }
          foreach index [dict get $sample_buckets [list $a $b]] {
            if {[lindex $distances $index] <= $reach} {
              continue
            }
            set sample [lindex $samples $index]
            if {abs([lindex $sample 0] - $center_x) + abs([lindex $sample 1] - $center_y) <= $reach} {
              incr count
            }
          }
        }
      }
      if {$count > $best_count || ($count == $best_count && $candidate_distance < $best_distance)} {
        set best $candidate
        set best_count $count
        set best_distance $candidate_distance
      }
    }
  }
  return $best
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

# Sample the core every 2 um outside the macro and partition boxes
# Halos, pin bands and keep-outs are sampled too, since a fix can need a
# spare there.
proc spare_samples {} {
  lassign [core_box] core_llx core_lly core_urx core_ury
  set macros [spare_macro_boxes 0]
  set samples {}
  for {set y [expr {$core_lly + 1.0}]} {$y < $core_ury} {set y [expr {$y + 2.0}]} {
    for {set x [expr {$core_llx + 1.0}]} {$x < $core_urx} {set x [expr {$x + 2.0}]} {
      if {![spare_in_boxes $macros $x $y]} {
        lappend samples [list $x $y]
      }
    }
  }
  return $samples
}

# Choose the group points
# A staggered lattice whose rows stand one pitch apart, with points two
# pitches apart in a row, reaches every spot within one pitch (Manhattan).
# Where the lattice leaves a sample out of reach, the free centre within reach
# of the farthest such sample that reaches the most samples still out of reach
# is added, until none is left. Points that others
# make redundant are dropped, the last added first, and the pitch shrinks
# until there are enough groups.
proc plan_spare_points {} {
  global spare_reach spare_spread spare_min_count spare_farthest
  lassign [core_box] core_llx core_lly core_urx core_ury
  set rows [spare_rows]
  set blocked [spare_blocked_boxes]
  set layout [spare_layout]
  lassign $layout width count
  set reach [expr {$spare_reach - $spare_spread}]
  set needed [expr {int(ceil(double($spare_min_count) / [llength [spare_members]]))}]
  set samples [spare_samples]
  set sample_buckets [spare_sample_buckets $samples]
  set centers [spare_centers $rows $blocked $layout]
  puts [format "Spare plan: %d samples, %d possible group centres, group %.2f x %.2f um in %d rows" \
    [llength $samples] [lindex $centers 0] $width [expr {$count * [lindex $rows 0]}] $count]

  set pitch $reach
  while {1} {
    # Keep the lattice points whose group box is free
    set points {}
    set row 0
    for {set y [expr {$core_lly + $pitch / 2.0}]} {$y < $core_ury} {set y [expr {$y + $pitch}]} {
      set x [expr {$core_llx + $pitch / 2.0 + ($row % 2) * $pitch}]
      for {} {$x < $core_urx} {set x [expr {$x + 2.0 * $pitch}]} {
        set box [spare_group_box $rows $layout $x $y]
        if {[spare_box_free $rows $blocked $box]} {
          lassign $box llx lly urx ury
          lappend points [list [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}]]
        }
      }
      incr row
    }
    set lattice [llength $points]

    # Add the free centre nearest to the farthest sample out of reach
    set distances [lmap sample $samples {spare_distance $points {*}$sample}]
    set given_up [dict create]
    while {1} {
      set worst -1
      set worst_distance $reach
      set index 0
      foreach distance $distances {
        if {$distance > $worst_distance && ![dict exists $given_up $index]} {
          set worst $index
          set worst_distance $distance
        }
        incr index
      }
      if {$worst < 0} {
        break
      }
      lassign [lindex $samples $worst] sample_x sample_y
      set center [spare_best_center $centers $sample_x $sample_y $reach $samples $sample_buckets $distances]
      if {$center eq ""} {
        dict set given_up $worst 1
        continue
      }
      lappend points $center
      lassign $center x y
      set distances [lmap distance $distances sample $samples {
        expr {min($distance, abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y))}
      }]
    }
    set added [expr {[llength $points] - $lattice}]

    # Drop the points whose samples other points reach too, the last added first
    set covers [lmap sample $samples {
      set number 0
      foreach point $points {
        if {abs([lindex $point 0] - [lindex $sample 0]) + abs([lindex $point 1] - [lindex $sample 1]) <= $reach} {
          incr number
        }
      }
      set number
    }]
    for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $points $index] x y
      set near {}
      set needed_here 0
      set position 0
      foreach sample $samples number $covers {
        if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach} {
          if {$number == 1} {
            set needed_here 1
            break
          }
          lappend near $position
        }
        incr position
      }
      if {!$needed_here} {
        set points [lreplace $points $index $index]
        foreach position $near {
          lset covers $position [expr {[lindex $covers $position] - 1}]
        }
      }
    }
    puts [format "  pitch %.1f um: %d lattice points, %d added for reach, %d dropped, %d needed" \
      $pitch $lattice $added [expr {$lattice + $added - [llength $points]}] $needed]
    if {[llength $points] >= $needed} {
      break
    }
    set pitch [expr {$pitch - 0.5}]
    if {$pitch < $width} {
      error "no pitch above the group width gives $needed spare groups"
    }
  }

  # Stop if a sample is still out of reach
  set far {}
  set spare_farthest {0.0 {}}
  foreach sample $samples {
    set distance [spare_distance $points {*}$sample]
    if {$distance > [lindex $spare_farthest 0]} {
      set spare_farthest [list $distance $sample]
    }
    if {$distance > $reach} {
      lappend far $sample
    }
  }
  lassign $spare_farthest farthest sample
  puts [format "  reach: largest sample distance %.1f um at %.1f %.1f (limit %.1f um)" $farthest {*}$sample $reach]
  if {[llength $far] > 0} {
    report_spare_reach "samples out of reach" $far $points
    error [format "spare sample at %.1f %.1f is %.1f um from the nearest group, over the reach of %.1f um (%d samples)" \
      {*}$sample $farthest $reach [llength $far]]
  }
  return [lsort -real -index 1 [lsort -real -index 0 $points]]
}

# Report samples by 10 um column
proc report_spare_reach {title samples points} {
  set columns [dict create]
  foreach sample $samples {
    lassign $sample x y
    dict lappend columns [expr {int($x / 10) * 10}] $y
  }
  puts "  reach: [llength $samples] $title"
  foreach x [lsort -integer [dict keys $columns]] {
    set ys [dict get $columns $x]
    puts [format "    x %3d to %3d um, y %5.1f to %5.1f um: %3d samples" $x [expr {$x + 10}] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [llength $ys]]
  }
}

# Lay the cells of a group into its box on the rows
# The detailed placement then makes them legal among the placed cells.
proc spread_spare_cells {cells rows layout x y} {
  lassign $rows height segments
  lassign [spare_group_box $rows $layout $x $y] llx lly urx ury first
  set offsets [lindex $layout 2]
  set laid {}
  foreach cell $cells offset $offsets {
    lassign $offset dx row
    set index [expr {$first + $row}]
    set cell_x [expr {$llx + $dx}]
    set orient R0
    foreach segment [dict get $segments $index] {
      if {$cell_x >= [lindex $segment 0] - 1e-6 && $cell_x <= [lindex $segment 1]} {
        set orient [lindex $segment 2]
      }
    }
    set inst [lindex $cell 0]
    $inst setOrient $orient
    $inst setLocation [dbu $cell_x] [dbu [expr {$lly + $row * $height}]]
    $inst setPlacementStatus PLACED
    lappend laid [list {*}$cell $cell_x [expr {$lly + $row * $height}]]
  }
  return $laid
}

# Insert the spare groups at the planned points
proc insert_spare_groups {} {
  global spare_tie spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  puts "Spare groups"
  set points [plan_spare_points]
  set regions [spare_region_names $points]
  set rows [spare_rows]
  set layout [spare_layout]
  set tie_count [spare_tie_count]

  set groups {}
  foreach point $points region $regions {
    set group [format g%02d [llength $groups]]
    lassign $point x y
    set cells {}
    set untouched {}

    # Add the spares, every input on the group's ties in turn
    set tie_nets {}
    for {set index 0} {$index < $tie_count} {incr index} {
      lappend tie_nets [odb::dbNet_create $block spare_${group}_lo_$index]
    }
    set load 0
    foreach member [spare_members] {
      lassign $member kind master index
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$index]
      set used {}
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [lindex $tie_nets [expr {$load / $spare_tie_fanout}]]
        $iterm connect $net
        lappend used [$net getName]
        incr load
      }
      if {![[$inst getMaster] isSequential]} {
        lappend untouched [$inst getName]
      }
      lappend cells [list $inst $kind $master [join [lsort -unique $used] ,]]
    }

    # Add the ties
    foreach net $tie_nets index [lsearch -all $tie_nets *] {
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie_$index]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend cells [list $tie tie $spare_tie [$net getName]]
      lappend untouched [$tie getName] [$net getName]
    }
    puts [format "  %s %-28s at %7.2f %7.2f, %d inputs on %d ties" $group $region $x $y $load $tie_count]

    # Keep the resizer off every spare but the flops
    # A flop under dont_touch stops the tree builder, so the flops stay free.
    set_dont_touch $untouched
    set cells [spread_spare_cells $cells $rows $layout $x $y]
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
# The stage stops if a sample of the core lies beyond the reach of every
# placed spare of some kind.
proc report_spare_groups {groups path} {
  global spare_regions spare_mix spare_min_count spare_spread spare_farthest spare_reach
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
  set shift 0.0
  foreach group $groups {
    lassign $group name region grid_x grid_y cells
    dict incr by_region $region
    foreach cell $cells {
      lassign $cell inst kind master ties laid_x laid_y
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
      set shift [expr {max($shift, abs([microns $x] - $laid_x) + abs([microns $y] - $laid_y))}]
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
  puts [format "  flops %d of %d spares (%.1f%%), every input tied" $flops $spares [expr {100.0 * $flops / $spares}]]
  puts [format "  area of spares %.2f um2, of ties %.2f um2" $spare_area $tie_area]
  puts [format "  largest move from the grid point %.2f um (%s), largest legalization shift %.2f um" \
    $largest $largest_name $shift]
  puts [format "  largest sample distance %.1f um" [lindex $spare_farthest 0]]

  # Measure the reach of every kind from the legalized spares
  # The legalizer can push a spare of a crowded group farther than the spread
  # that the grid leaves, so the stage judges the reach itself: every sample of
  # the core must lie within the reach of a spare of each kind.
  set positions [dict create]
  foreach group $groups {
    foreach cell [lindex $group 4] {
      lassign $cell inst kind
      if {$kind eq "tie"} {
        continue
      }
      set box [$inst getBBox]
      dict lappend positions $kind [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  set worst 0.0
  set worst_kind {}
  set worst_sample {0 0}
  set samples [spare_samples]
  foreach kind [dict keys $positions] {
    set points [dict get $positions $kind]
    foreach sample $samples {
      set distance [spare_distance $points {*}$sample]
      if {$distance > $worst} {
        set worst $distance
        set worst_kind $kind
        set worst_sample $sample
      }
    }
  }
  puts [format "  reach of the placed spares %.2f um (%s, sample at %.1f %.1f), limit %.1f um" \
    $worst $worst_kind {*}$worst_sample $spare_reach]
  puts "Wrote $path"
  if {$worst > $spare_reach} {
    error [format "the nearest %s spare is %.2f um from the sample at %.1f %.1f, over the reach of %.1f um" \
      $worst_kind $worst {*}$worst_sample $spare_reach]
  }
}

# Box the register tree's root
# The root lands near the middle of the top's own registers on the sample
# clock. The box reaches 30 um west, toward the root's driver in the channel,
# because the root stood 14 um west of that middle in release 1.2, and spare
# groups close by pushed it further west, where the branch gate stacked on it
# overlapped a tap cell. It reaches 2.5 um north and south, since the root,
# its tap buffer and the branch gate take three rows, and a taller box can
# close both strips of the horizontal channel to the groups that serve it.
proc spare_root_keepout {} {
  set block [ord::get_db_block]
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
  return [list "register tree root" [expr {$root_x - 30.0}] [expr {$root_y - 2.5}] \
    [expr {$root_x + 12.0}] [expr {$root_y + 2.5}]]
}

# Box each bank gate where the tree stage will put it
# The gate goes 1.5 um off its bank's clock pin, and its buffer abuts it on
# the far side.
proc spare_bank_gate_keepouts {} {
  global macro_masters clock_macro_gate clock_macro_buffer
  set block [ord::get_db_block]
  set boxes {}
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
