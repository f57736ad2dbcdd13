# Clock tree helpers

# Take the clock pins of the SRAMs off their nets before the tree is built
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of their registers. The pins are hung on the register tree afterwards.
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "Detached [llength $detached] macro clock pins"
  return $detached
}

# List the nets of a clock network that drive register clock pins
proc leaf_clock_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find the driver of a net, as an instance terminal
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Hang each detached macro clock pin on its own buffer beside the register tree
# The SRAM clock pin loads as much as some 50 register pins, so it gets a
# buffer of its own. The buffer is driven from the net one level above the
# nearest leaf, which puts the pin at about the latency of the registers, and
# stands at that leaf's driver, or halfway to the pin where that is far.
proc hang_macro_clocks {detached master_name reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach entry $detached {
    lassign $entry iterm net_name
    set leaves [leaf_clock_nets $net_name]
    if {[llength $leaves] == 0} {
      error "no register behind $net_name for [[$iterm getInst] getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach leaf $leaves {
      set driver [net_driver $leaf]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
        set best_x $x
        set best_y $y
      }
    }
    set feed {}
    foreach input [[$best getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set feed [$input getNet]
      }
    }
    if {$best_distance > [dbu $reach]} {
      set best_x [expr {($best_x + $pin_x) / 2}]
      set best_y [expr {($best_y + $pin_y) / 2}]
    }
    set name "clock_macro_buffer_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clock_macro_net_$count"]
    $net setSigType CLOCK
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $feed
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net
    puts [format "  %-40s %-6s from %-28s %6.1f um off" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$feed getName] [microns $best_distance]]
    incr count
  }
}

# Report the clock arrival at each macro clock pin
proc report_macro_clock_arrivals {masters} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach scene [sta::scenes] {
        sta::redirect_string_begin
        report_arrival -scene [$scene name] -digits 1 $pin
        set text [sta::redirect_string_end]
        if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          puts [format "  %-4s %-48s %7.1f %7.1f" [$scene name] [get_full_name $pin] $early $late]
        }
      }
    }
  }
}

# Take the clock pins of the gates that clock only macros off their nets
# Such a gate is a sink to the tree builder, which clocks it at the root level,
# some 100 ps ahead of the registers. Its pin is hung on the register tree
# afterwards, which puts its macro with the registers.
proc detach_macro_gates {master_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set clock [$inst findITerm CLK]
    if {[$output getNet] eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set macros 0
    set macros_only 1
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macros
      } else {
        set macros_only 0
      }
    }

    # Skip a gate above other gates, whose net may already be empty here
    if {$macros_only && $macros > 0} {
      lappend detached [list $clock [[$clock getNet] getName]]
      $clock disconnect
      move_gate_to_macro $inst $output $master_name
    }
  }
  puts "Detached [llength $detached] clock gates of macros"
  return $detached
}

# Put a macro's clock gate just outside the macro's clock pin, in a stronger size
# The placer leaves the gate by its enable logic, up to 70 um from the macro,
# which a small gate drives too slowly.
proc move_gate_to_macro {inst output master_name} {
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set macro [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
      set x [expr {[$macro xMin] - [dbu 1.5]}]
    } else {
      set x [expr {[$macro xMax] + [dbu 0.5]}]
    }
    break
  }
  if {$master_name ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Connect each detached gate one level above the nearest leaf of its own tree
# The gate then stands in for a leaf buffer, which puts its macro's clock
# pin at about the latency of the registers. With a buffer master given, the
# gate is fed by a buffer of its own beside it: the router keeps a net that
# reaches a gate's clock pin off the clock layers, so only that short net is
# left to the lower layers.
proc hang_macro_gates {detached {master_name {}}} {
  set block [ord::get_db_block]
  set occupancy [row_occupancy]
  set count 0
  set leaves_of [dict create]
  foreach entry $detached {
    lassign $entry iterm net_name
    if {![dict exists $leaves_of $net_name]} {
      dict set leaves_of $net_name [leaf_clock_nets $net_name]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach leaf [dict get $leaves_of $net_name] {
      set driver [net_driver $leaf]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register leaf behind $net_name for [[$iterm getInst] getName]"
    }
    set feed $best
    foreach input [[[net_driver $best] getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set feed [$input getNet]
      }
    }
    if {$master_name eq ""} {
      $iterm connect $feed
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_gate_buffer_$count]
    set net [odb::dbNet_create $block clock_gate_net_$count]
    $net setSigType CLOCK
    place_cell_near $buffer [microns $pin_x] [microns $pin_y] occupancy
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $feed
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net
    incr count
  }
  puts "Hung [llength $detached] clock gates of macros one level above the register leaves, $count through a buffer of their own"
}

# Report each clock's latency and skew, macros' own latency included
proc report_clock_tree {} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts "Clock latency and skew at $corner"
    report_clock_latency -include_internal_latency -digits 1 -scenes $corner
    report_clock_skew -setup -include_internal_latency -digits 1 -scenes $corner
    report_clock_skew -hold -include_internal_latency -digits 1 -scenes $corner
  }
}

# Tell a register from a clock gate, which passes the clock on like a buffer
# and whose clock pin the router reaches on the lower layers
proc is_register_master {master} {
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Move each tree stage that stands close to its driver up against the driver
# The router joins two close pins of a trunk net on the lower layers, with a
# jog too long for a pin stub, rather than climb to the clock layers.
proc gather_close_clock_stages {reach} {
  set block [ord::get_db_block]
  set occupancy [row_occupancy]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register_master $master] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu $reach]} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      place_cell_near $inst [microns [expr {$driver_x - $x + $inst_x}]] [microns [expr {$driver_y - $y + $inst_y}]] occupancy
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Moved $moved clock tree stages up against their drivers"
}

# Move close loads of a trunk net up against each other
# Where two stages of a trunk net stand a few um apart, the router joins their
# input pins on M2 to M4 inside their overlapping pin guides, past the stub
# that the clock layer rule allows. Each load within reach of an earlier one
# is moved up against it, so that the join stays within the stub. Nets that
# reach a register or macro clock pin are leaves and are left alone.
proc gather_close_sibling_stages {reach} {
  set block [ord::get_db_block]
  set occupancy [row_occupancy]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq ""} {
      continue
    }
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register_master $master]} {
        set leaf 1
        break
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $inst $iterm $x $y]
      }
    }
    if {$leaf} {
      continue
    }

    # Take the loads west to east, each against the nearest one kept before it
    set anchors {}
    foreach load [lsort -integer -index 2 $loads] {
      lassign $load inst iterm x y
      set nearest {}
      foreach anchor $anchors {
        lassign $anchor anchor_x anchor_y
        set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
        if {$distance <= [dbu $reach] && ($nearest eq "" || $distance < [lindex $nearest 0])} {
          set nearest [list $distance $anchor_x $anchor_y]
        }
      }
      if {$nearest ne "" && [lindex $nearest 0] > [dbu 0.5]} {
        lassign [$inst getLocation] inst_x inst_y
        place_cell_near $inst [microns [expr {[lindex $nearest 1] - $x + $inst_x}]] \
          [microns [expr {[lindex $nearest 2] - $y + $inst_y}]] occupancy
        $inst setPlacementStatus PLACED
        lassign [$iterm getAvgXY] found x y
        incr moved
      }
      lappend anchors [list $x $y]
    }
  }
  puts "Moved $moved clock tree stages up against a close stage of the same net"
}

# Give the clock arrival at a pin, midway between early and late
# Move the driver of each fixed clock gate up against the gate
# The router joins a driver and a gate a few um apart on the lower layers, and
# neither the gate, fixed beside its clock pin, nor a stage that the strap
# step has fixed moves in the gathering. The driver moves so that its output
# lands at the gate's clock pin, and stays there.
proc gather_drivers_of_fixed_gates {reach} {
  set block [ord::get_db_block]
  set occupancy [row_occupancy]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [$inst getPlacementStatus] ni {FIXED FIRM}} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getInst] eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {[[$buffer getMaster] isBlock] || [is_register_master [$buffer getMaster]] || [string match ICG* [[$buffer getMaster] getName]]} {
      continue
    }
    lassign [$clock getAvgXY] found clock_x clock_y
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
    if {$distance <= [dbu 0.5] || $distance > [dbu $reach]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    place_cell_near $buffer [microns [expr {$clock_x - $x + $buffer_x}]] [microns [expr {$clock_y - $y + $buffer_y}]] occupancy
    incr moved

    # Bring the driver's other stages along
    lassign [$driver getAvgXY] found x y
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || $load eq $inst || [[$load getMaster] isBlock] || [is_register_master [$load getMaster]]
          || [string match ICG* [[$load getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > [dbu $reach]} {
        continue
      }
      lassign [$load getLocation] inst_x inst_y
      place_cell_near $load [microns [expr {$x - $load_x + $inst_x}]] [microns [expr {$y - $load_y + $inst_y}]] occupancy
      incr moved
    }
  }
  puts "Moved $moved drivers of fixed clock gates and their other stages up against the gates"
}

proc clock_pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Move tree stages whose clock pins lie under an M5 supply strap
# The router then reaches such a pin from the next free M5 track along M4,
# which can exceed the stub that the clock layer rule allows. A stage moves by
# the fewest sites that clear its input and output pins of every strap, and is
# kept there. Only fixed and firm cells stand in its way, since the detailed
# placement that follows moves the others aside.
proc clear_clock_pins_of_straps {clearance {reach 1.0}} {
  set block [ord::get_db_block]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] >= [$box getDY]} {
          continue
        }
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }

  # Index the fixed cells by row, each with a site on either side
  # A fixed neighbour may carry padding, such as a spare flop, and the
  # legalizer can move neither cell to make room for it.
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
  }

  set limit [dbu $clearance]
  set moved 0
  set stuck {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend pins [list $pin_x $pin_y]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }

    # Measure how close the pins come to a strap at a given shift
    set box [$inst getBBox]
    set nearest_at {}
    for {set step 0} {$step * $site <= [dbu $reach]} {incr step} {
      foreach shift [lsort -unique [list [expr {-$step * $site}] [expr {$step * $site}]]] {
        set nearest Inf
        foreach pin $pins {
          lassign $pin pin_x pin_y
          foreach strap $straps {
            if {$pin_y >= [lindex $strap 1] && $pin_y <= [lindex $strap 2]} {
              set nearest [expr {min($nearest, abs([lindex $strap 0] - $pin_x - $shift))}]
            }
          }
        }
        lappend nearest_at [list $shift $nearest]
      }
    }
    if {[lindex $nearest_at 0 1] >= $limit} {
      continue
    }

    # Take the smallest shift that clears every pin and meets no fixed cell
    set row_y [$box yMin]
    set spans {}
    if {[dict exists $fixed $row_y]} {
      set spans [dict get $fixed $row_y]
    }
    set rows [lmap row [$block getRows] {expr {[[$row getBBox] yMin] == $row_y ? [$row getBBox] : [continue]}}]
    set placed 0
    foreach entry $nearest_at {
      lassign $entry shift nearest
      if {$nearest < $limit} {
        continue
      }
      set left [expr {[$box xMin] + $shift}]
      set right [expr {$left + [$box getDX]}]
      if {![llength [lmap row $rows {expr {$left >= [$row xMin] && $right <= [$row xMax] ? 1 : [continue]}}]]} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      $inst setPlacementStatus FIRM
      dict lappend fixed $row_y [list $left $right]
      incr moved
      set placed 1
      break
    }
    if {!$placed} {
      lappend stuck [$inst getName]
    }
  }
  puts "Moved $moved clock tree stages clear of the M5 straps, [llength $stuck] without room: $stuck"
}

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

# List the points of a trunk's buffers along a path, at most one trunk step apart
proc clock_trunk_points {path} {
  global clock_trunk_step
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
  return $points
}

# Lay trunk buffers along a path from a net, at most one trunk step apart
# The first buffer stands at the path's start. The net of the last one is
# returned.
proc lay_clock_trunk {name path net occupancy_name} {
  upvar 1 $occupancy_name occupancy
  global clock_trunk_buffer
  set master [[ord::get_db] findMaster $clock_trunk_buffer]
  set index 0
  foreach point [clock_trunk_points $path] {
    lassign $point x y
    set net [add_clock_buffer ${name}_$index $master $net $x $y occupancy]
    puts [format "  %s_%d at %.2f %.2f" $name $index $x $y]
    incr index
  }
  return $net
}
