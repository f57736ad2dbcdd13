# Functional ECO steps

# Read a patch of cell, connect, net, rewire, clock and remove lines
proc read_patch {path} {
  set patch [dict create cells {} connects {} nets {} rewires {} clocks {} removes {} equals {}]
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line]
    switch -- [lindex $fields 0] {
      cell - flop {
        dict lappend patch cells [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
      }
      connect {
        dict lappend patch connects {*}[lrange $fields 1 3]
      }
      net {
        dict lappend patch nets [lindex $fields 1]
      }
      rewire {
        dict lappend patch rewires {*}[lrange $fields 1 3]
      }
      clock {
        dict lappend patch clocks {*}[lrange $fields 1 3]
      }
      remove {
        dict lappend patch removes [lindex $fields 1]
      }
      equal {
        dict set patch equals [lindex $fields 1] [lrange $fields 2 end]
      }
      default {
        error "unknown patch line: $line"
      }
    }
  }
  close $file
  return $patch
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the layout"
  }
  return $net
}

# Put each cell at the mean of its input nets' drivers and its output's loads
# Cells that connect only to other new cells take their places in later
# rounds, so that a chain of new gates lines up between its ends.
proc place_near_connections {insts} {
  set occupancy [row_occupancy]
  set waiting $insts
  for {set round 0} {$round < 8 && [llength $waiting] > 0} {incr round} {
    set left {}
    foreach inst $waiting {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
          }
          if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
            lappend points [iterm_location $other]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $points] == 0} {
        lappend left $inst
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set x [expr {$x / [llength $points]}]
      set y [expr {$y / [llength $points]}]
      place_cell_near $inst [microns $x] [microns $y] occupancy
      $inst setPlacementStatus PLACED
    }
    set waiting $left
  }
  if {[llength $waiting] > 0} {
    error "[llength $waiting] new cells connect to nothing placed, such as [[lindex $waiting 0] getName]"
  }
}

# Move each new load to the nearest copy of its net that lost a load
# Copies are nets that the patch proved equal, such as the outputs of one
# buffer tree. Each copy takes back as many loads as the removed logic took
# off it, nearest pairs first, so the tree keeps its fanout. A load left over
# goes to the nearest copy.
proc connect_nearest_copies {insts equals freed} {
  set block [ord::get_db_block]
  set pairs {}
  set index 0
  set pins {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $equals [$net getName]]} {
        continue
      }
      lappend pins $iterm
      foreach name [concat [list [$net getName]] [dict get $equals [$net getName]]] {
        set copy [$block findNet $name]
        if {$copy ne "NULL"} {
          lappend pairs [list [driver_distance $copy $x $y] $index $name]
        }
      }
      incr index
    }
  }
  set choice [dict create]
  set capacity $freed
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance pin name
    if {[dict exists $choice $pin] || ![dict exists $capacity $name] || [dict get $capacity $name] <= 0} {
      continue
    }
    dict set choice $pin $name
    dict incr capacity $name -1
  }
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance pin name
    if {![dict exists $choice $pin]} {
      dict set choice $pin $name
    }
  }
  set moved 0
  dict for {pin name} $choice {
    set iterm [lindex $pins $pin]
    if {[[$iterm getNet] getName] ne $name} {
      $iterm disconnect
      $iterm connect [$block findNet $name]
      incr moved
    }
  }
  puts "Moved $moved of [llength $pins] new loads to copies of their nets"
}

# Count the loads that the patch takes off each net
proc freed_loads {patch} {
  set block [ord::get_db_block]
  set freed [dict create]
  foreach {name pin net_name} [dict get $patch rewires] {
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict incr freed [$net getName]
    }
  }
  foreach name [dict get $patch removes] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        dict incr freed [$net getName]
      }
    }
  }
  return $freed
}

# Distance from a point to a net's driver, or a large number if it has none
proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [iterm_location $iterm] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
  }
  return 1e12
}

# Find the scan flop nearest to a cell among those clocked from a port
proc nearest_scan_flop {inst domain} {
  lassign [inst_center $inst] x y
  set candidates {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![is_scan_flop $other] || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lassign [inst_center $other] other_x other_y
    lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  foreach entry [lsort -real -index 0 $candidates] {
    set other [lindex $entry 1]
    if {[clock_root [$other findITerm CLK]] eq $domain && [[$other findITerm SI] getNet] ne "NULL"} {
      return $other
    }
  }
  error "no scan flop clocked from $domain"
}

# Lock every placed cell of the start layout, to legalize only new ones
proc lock_start_cells {start_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Count the start cells that are no longer where they were
proc report_moved_start_cells {start_cells} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  dict for {name master} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      incr added
    }
  }
  puts "ECO cells: $added added, $resized resized against the start layout"
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "Took the wires off $count nets"
}

# Route, again from the wires left while violations remain
proc route_until_clean {report} {
  global signal_layers route_passes
  for {set pass 1} {$pass <= $route_passes} {incr pass} {
    detailed_route -output_drc $report \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    set file [open $report]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
    puts "ECO route pass $pass: $violations violations"
    if {$violations == 0} {
      return
    }
  }
  error "$violations routing violations after $route_passes passes"
}

proc write_touched_nets {path names} {
  set file [open $path w]
  puts $file [join [lsort $names] \n]
  close $file
}

proc read_touched_nets {path} {
  set touched [dict create]
  set file [open $path]
  foreach name [split [string trim [read $file]] \n] {
    dict set touched $name 1
  }
  close $file
  return $touched
}

# Keep the resizer off every start cell and every net that the patch did not touch
# Only the patch's own cells may be sized, and only touched nets may take
# buffers, so no start cell changes or moves.
proc hold_untouched {touched patch} {
  set block [ord::get_db_block]
  set own [dict create]
  foreach {kind name master} [dict get $patch cells] {
    dict set own $name 1
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $own [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  return [list [llength $cells] [llength $nets]]
}

# List each signal net with its pins, to find the nets that a repair changed
proc connections {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}
