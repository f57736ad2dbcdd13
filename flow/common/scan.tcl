# Scan swap and stitching

# Name the scan flop that replaces a plain one, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_$flavor
  }
  if {[regexp {^DFFLQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return SDFLx${drive}_$flavor
  }
  return {}
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x\d_} [[$inst getMaster] getName]]
}

# Tell a spare cell by its name, at any depth of the hierarchy
proc is_spare_name {name} {
  return [regexp {(^|/)spare_[^/]*$} $name]
}

proc is_spare {inst} {
  return [is_spare_name [$inst getName]]
}

proc is_spare_flop {inst} {
  return [expr {[is_spare $inst] && [[$inst getMaster] isSequential]}]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return $net
}

# Swap every plain flop for its scan twin and tie SE to the scan enable
# The kit's scan flops keep the plain flops' QN, so a flop keeps its function
# with SE low. The swap makes a new instance of the same name, because the two
# masters have different pin lists.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [input_net $enable_port]
  set swapped 0
  set kept {}
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spare_flop $inst]} {
      incr spares
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend kept [$inst getName]
      }
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [net_of $iterm]
      if {$net ne ""} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Swapped $swapped flops for scan flops, left $spares spare flops as they are, since spares stay off the chains"
  if {[llength $kept] > 0} {
    puts "Left [llength $kept] sequential cells without scan, such as [lindex $kept 0]"
  }
  return $swapped
}

# Trace a clock pin back to the port that clocks it
# Clock gates, buffers and inverters are passed through their clock or only
# input.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [net_of $iterm]
    if {$net eq ""} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inputs {}
    set clock_inputs {}
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [net_of $input] ne ""} {
        lappend inputs $input
        if {[[$input getMTerm] getSigType] eq "CLOCK"} {
          lappend clock_inputs $input
        }
      }
    }
    if {[llength $clock_inputs] == 1} {
      set iterm [lindex $clock_inputs 0]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return {}
    }
  }
  return {}
}

# Tell whether a flop may end a chain
# A flop whose D comes straight from a port, or from another clock's flop
# through any small cone of gates, can be the first stage of a synchronizer,
# such as one with a synchronous reset gate in front of it. The scan out port
# would then time that stage as a path, so such a flop never ends a chain. A
# cone larger than a synchronizer's is taken as datapath logic.
proc may_end_chain {inst domain} {
  set pending [list [list [net_of [$inst findITerm D]] 0 1]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth plain
    set pending [lrange $pending 1 end]
    if {$net eq "" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 64 || $depth >= 8} {
      return 1
    }
    foreach bterm [$net getBTerms] {
      if {$plain && [$bterm getIoType] eq "INPUT"} {
        return 0
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} {
        set clock_pin [clock_pin_of $driver]
        if {$clock_pin ne "" && [clock_root $clock_pin] ne $domain} {
          return 0
        }
        continue
      }

      # Look through the gate to each of its inputs
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      set through [expr {$plain && [llength $inputs] == 1}]
      foreach input $inputs {
        lappend pending [list [net_of $input] [expr {$depth + 1}] $through]
      }
    }
  }
  return 1
}

# Find the clock pin of a flop or macro
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  return {}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops into chains by location
# The flops are cut into vertical stripes of equal count, west to east. Each
# stripe runs up its west half and down its east half, so a chain starts and
# ends near the south edge, where its scan ports are.
proc order_chains {flops count} {
  set located {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set stripe [lrange $located $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set chain {}
    foreach entry [concat $up $down] {
      lappend chain [lindex $entry 0]
    }
    lappend chains $chain
  }
  return $chains
}

# Move the last flop that may end the chain to its end
proc fix_chain_end {chain domain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {[may_end_chain [lindex $chain $i] $domain]} {
      break
    }
  }
  if {$i < 0} {
    error "no flop of the $domain domain may end a chain"
  }
  set last [lindex $chain $i]
  return [concat [lreplace $chain $i $i] [list $last]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the net behind an input port's buffer, adding a buffer if asked
proc input_net {port {buffer_master ""}} {
  set net [port_net $port]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [net_of $iterm]
      }
    }
  }
  if {[llength $loads] > 0 || $buffer_master eq ""} {
    return $net
  }
  # Name the buffer without the port's brackets, which the parasitics would
  # write escaped and the timer then fails to match
  set block [ord::get_db_block]
  set base [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "${base}_buffer"]
  set output [odb::dbNet_create $block "${base}_buffered"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  place_at_pin $buffer [$block findBTerm $port]
  return $output
}

# Place a cell at the free site nearest to a port's pin
proc place_at_pin {inst bterm} {
  lassign [core_box] core_llx core_lly core_urx core_ury
  set occupancy [row_occupancy]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, $core_llx + 0.3), $core_urx - 0.7)}]
  set y [expr {min(max($y, $core_lly), $core_ury - 0.27)}]
  place_cell_near $inst $x $y occupancy
}

# Drive a scan out port from the end of a chain
# The RTL ties every scan out low, through a buffer or straight. The tie is
# cut off and removed once it drives nothing.
proc connect_scan_out {port chain_end {buffer_master ""}} {
  set block [ord::get_db_block]
  set end_net [net_of [$chain_end findITerm QN]]
  set out_net [port_net $port]
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_nets {}
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] ne [[$chain_end getMaster] getName]} {
    set buffer [$driver getInst]
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal]} {
        set tie_net [net_of $input]
        if {$tie_net ne ""} {
          lappend tie_nets $tie_net
        }
        $input disconnect
        $input connect $end_net
      }
    }
    if {[string match TIE* [[$buffer getMaster] getName]]} {
      error "scan out $port is tied without a buffer"
    }
    if {$buffer_master ne ""} {
      place_at_pin $buffer [$block findBTerm $port]
    }
  } else {
    $out_net setDoNotTouch 0
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $end_net
    }
  }
  foreach net $tie_nets {
    remove_idle_ties $net
  }
}

proc remove_idle_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch the chains of one clock domain to its scan ports
proc stitch_domain {domain first_bit count limit flops {buffer_master ""}} {
  if {[llength $flops] == 0} {
    error "no scan flops in the $domain domain"
  }
  set longest [expr {([llength $flops] + $count - 1) / $count}]
  if {$longest > $limit} {
    error "$domain needs chains of $longest flops, over the limit of $limit"
  }
  set lengths {}
  set index $first_bit
  foreach chain [order_chains $flops $count] {
    set chain [fix_chain_end $chain $domain]
    set previous [input_net "scan_in\[$index\]" $buffer_master]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [net_of [$inst findITerm QN]]
      if {$previous eq ""} {
        set previous [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_out "scan_out\[$index\]" [lindex $chain end] $buffer_master
    lappend lengths [llength $chain]
    incr index
  }
  puts "Stitched $domain into $count chains on bits $first_bit to [expr {$first_bit + $count - 1}], lengths [join $lengths { }]"
}

# Group scan flops by the clock port that reaches them
proc scan_flops_by_domain {} {
  set domains [dict create]
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    if {[is_spare $inst]} {
      incr spares
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "no clock port reaches [$inst getName]"
    }
    dict lappend domains $root $inst
  }
  puts "Left $spares spare flops out of the clock domains, since spares stay off the chains"
  return $domains
}

# Name the group of a spare from its name, at any depth of the hierarchy
proc spare_group {name} {
  if {![regexp {(?:^|/)spare_(g\d+)_[^/]*$} $name -> group]} {
    return {}
  }
  return $group
}

# Find the tie cell that alone drives a net, or nothing
proc tie_driver {net} {
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        return {}
      }
      lappend ties [$iterm getInst]
    }
  }
  if {[llength $ties] != 1 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  return [lindex $ties 0]
}

# Find the spare flops that are clocked or reached by a chain
# Every spare flop must have CLK, D, SI and SE on a tie of its own group and
# an open QN.
proc spare_flop_faults {} {
  set count 0
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare_flop $inst]} {
      continue
    }
    incr count
    set name [$inst getName]
    set group [spare_group $name]
    foreach pin {CLK D SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [net_of $iterm]
      if {$net eq ""} {
        lappend faults "$name $pin is open"
        continue
      }
      set tie [tie_driver $net]
      if {$tie eq "" && ([$net getSigType] eq "CLOCK" || [clock_root $iterm] ne "")} {
        lappend faults "$name $pin is on clock net [$net getName], not on a tie"
      } elseif {$tie eq ""} {
        lappend faults "$name $pin is on [$net getName], not on a tie"
      } elseif {[spare_group [$tie getName]] ne $group} {
        lappend faults "$name $pin is on [$tie getName], not on a tie of $group"
      }
    }
    set iterm [$inst findITerm QN]
    set net {}
    if {$iterm ne "NULL"} {
      set net [net_of $iterm]
    }
    if {$net ne ""} {
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        lappend faults "$name QN drives $loads pins on [$net getName]"
      }
    }
  }
  return [list $count $faults]
}

# Stop on a spare flop that is clocked or on a chain, else count the tied ones
proc check_spare_flops {stage} {
  lassign [spare_flop_faults] count faults
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    error "spare flop not tied $stage: [lindex $faults 0], [llength $faults] faults in all"
  }
  puts "Spare flops $stage: $count tied, each with CLK, D, SI and SE on a tie of its group and QN open"
  return $count
}

# Buffer a high-fanout net as a tree by location
# Loads are split at the median of the longer side until each group fits the
# fanout. Each group gets a buffer at its centre, and the buffers are grouped
# the same way until the root drives few enough.
proc buffer_tree {net loads fanout master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set level 0
  while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [split_by_location $loads $fanout] {
      set buffer [odb::dbInst_create $block $master "${prefix}_${level}_$index"]
      set output [odb::dbNet_create $block "${prefix}_${level}_${index}_net"]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
      }
      set count [llength $group]
      $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $output
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
          lappend next $iterm
        }
      }
      incr index
    }
    puts "  [$net getName] level $level: $index buffers"
    set loads $next
    incr level
  }
}

proc iterm_location {iterm} {
  return [inst_center [$iterm getInst]]
}

proc split_by_location {iterms fanout} {
  if {[llength $iterms] <= $fanout} {
    return [list $iterms]
  }
  set located {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend located [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $located]
  set half [expr {[llength $sorted] / 2}]
  set groups {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set members {}
    foreach entry $part {
      lappend members [lindex $entry 0]
    }
    lappend groups {*}[split_by_location $members $fanout]
  }
  return $groups
}
