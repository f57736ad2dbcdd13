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
      if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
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

# Give the clock arrival at a pin, midway between early and late
proc clock_pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
