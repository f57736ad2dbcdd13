# Top scan restitch by clock leaf

source [file join $flow_dir common scan.tcl]

proc is_plain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc buffer_pins {inst} {
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# List the buffers that serve one input pin alone
# The walk goes back from the pin while each buffer drives nothing else. It
# stops at a buffer fed from a port, which input_net keeps as the scan in
# buffer.
proc lone_buffers_before {iterm} {
  set buffers {}
  set net [net_of $iterm]
  while {$net ne "" && [$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
    if {[llength [net_loads $net]] != 1} {
      break
    }
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![is_plain_buffer $driver]} {
      break
    }
    set input_net [net_of [lindex [buffer_pins $driver] 0]]
    if {$input_net eq "" || [llength [$input_net getBTerms]] > 0} {
      break
    }
    lappend buffers $driver
    set net $input_net
  }
  return $buffers
}

# Follow plain buffers from a net to the scan inputs and scan outs it reaches
proc scan_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list out [$bterm getName]]
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        lappend stops [list flop $inst]
      } elseif {[is_plain_buffer $inst]} {
        set output [net_of [lindex [buffer_pins $inst] 1]]
        if {$output ne ""} {
          lappend pending $output
        }
      }
    }
  }
  return $stops
}

# Trace one chain from its scan in port to its scan out port
proc trace_chain {bit limit} {
  set chain {}
  set net [input_net "scan_in\[$bit\]"]
  while {[llength $chain] <= $limit} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      error "scan bit $bit forks or breaks after [llength $chain] flops: $stops"
    }
    lassign [lindex $stops 0] kind where
    if {$kind eq "out"} {
      if {$where ne "scan_out\[$bit\]"} {
        error "scan bit $bit ends at $where"
      }
      return $chain
    }
    lappend chain $where
    set net [net_of [$where findITerm QN]]
    if {$net eq ""} {
      error "scan bit $bit breaks at [$where getName]"
    }
  }
  error "scan bit $bit runs over $limit flops"
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc manhattan {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Print a chain's length, leaf changes and scan wire length
# Buffers are left out of the wire length, which runs from the scan in
# buffer to the first flop and from flop to flop.
proc report_chain {label bit chain} {
  set start [net_driver_inst [input_net "scan_in\[$bit\]"]]
  if {$start ne ""} {
    set previous [inst_center $start]
  } else {
    set box [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getBBox]
    set previous [list [$box xMin] [$box yMin]]
  }
  set length 0
  set longest 0
  set changes 0
  set previous_leaf {}
  foreach inst $chain {
    set here [inst_center $inst]
    set hop [manhattan $previous $here]
    incr length $hop
    set longest [expr {max($longest, $hop)}]
    set leaf [leaf_of $inst]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr changes
    }
    set previous $here
    set previous_leaf $leaf
  }
  puts [format "  %-6s scan bit %d: %4d flops, %3d leaf changes, %7.1f um of scan wire, longest %5.1f um" \
    $label $bit [llength $chain] $changes [microns $length] [microns $longest]]
  return [list [llength $chain] $changes $length]
}

# Order flops from an entry point, always to the nearest one left
proc order_nearest {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[inst_center $inst]]
  }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance {}
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Order a domain's flops leaf by leaf along a serpentine from x y
# Leaves are cut into columns of equal count by their centre, and the columns
# are walked from the one nearest the ports, up and down in turn.
proc order_by_leaf {flops x y} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [leaf_of $inst] $inst
  }
  set centres {}
  dict for {leaf group} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [inst_center $inst] fx fy
      incr sum_x $fx
      incr sum_y $fy
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }

  set total [llength $centres]
  set columns [expr {max(1, int(round(sqrt($total / 2.0))))}]
  set centres [lsort -integer -index 1 $centres]
  set mean_x [expr {([lindex $centres 0 1] + [lindex $centres end 1]) / 2}]
  if {$x > $mean_x} {
    set centres [lreverse $centres]
  }
  set ys [lmap entry $centres {lindex $entry 2}]
  set upward [expr {$y <= ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $total / $columns}]
    set last [expr {($column + 1) * $total / $columns - 1}]
    set stripe [lsort -integer -index 2 [lrange $centres $first $last]]
    if {!$upward} {
      set stripe [lreverse $stripe]
    }
    foreach entry $stripe {
      set group [order_nearest [dict get $members [lindex $entry 0]] $x $y]
      lappend order {*}$group
      lassign [inst_center [lindex $group end]] x y
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Cut an ordered domain into chains of near-equal length
# Each cut moves to the nearest leaf boundary within a thirty-second of a
# chain, which removes a leaf change without unbalancing the chains.
proc cut_chains {order count limit} {
  set total [llength $order]
  set leaves [lmap inst $order {leaf_of $inst}]
  set reach [expr {$total / $count / 32}]
  set cuts [list 0]
  for {set i 1} {$i < $count} {incr i} {
    set ideal [expr {$i * $total / $count}]
    set cut $ideal
    for {set step 0} {$step <= $reach} {incr step} {
      set found 0
      foreach candidate [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
        if {$candidate > [lindex $cuts end] && $candidate < $total &&
            [lindex $leaves $candidate] ne [lindex $leaves [expr {$candidate - 1}]]} {
          set cut $candidate
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    lappend cuts $cut
  }
  lappend cuts $total
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set chain [lrange $order [lindex $cuts $i] [expr {[lindex $cuts [expr {$i + 1}]] - 1}]]
    if {[llength $chain] == 0 || [llength $chain] > $limit} {
      error "scan chain $i of $count would hold [llength $chain] flops, limit $limit"
    }
    lappend chains $chain
  }
  return $chains
}

set scan_order_start [clock milliseconds]
set scan_block [ord::get_db_block]
check_spare_flops "before the restitch"
set scan_domains [scan_flops_by_domain]

# Check the domains against the settings
foreach {domain first_bit count} $scan_chains {
  if {![dict exists $scan_domains $domain]} {
    error "no scan flops are clocked from $domain"
  }
}
if {[dict size $scan_domains] != [llength $scan_chains] / 3} {
  error "scan flops on clocks without chains: [dict keys $scan_domains]"
}

foreach {domain first_bit count} $scan_chains {
  set domain_flops [dict get $scan_domains $domain]
  set last_bit [expr {$first_bit + $count - 1}]
  puts "Restitching $domain: [llength $domain_flops] flops on scan bits $first_bit to $last_bit"

  # Trace and report the chains as they stand
  set traced 0
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    set chain [trace_chain $bit $scan_chain_limit]
    report_chain before $bit $chain
    incr traced [llength $chain]
  }
  if {$traced != [llength $domain_flops]} {
    error "$domain chains hold $traced of [llength $domain_flops] flops"
  }

  # Order by leaf from the scan in ports
  set port_x 0
  set port_y 0
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    set box [[$scan_block findBTerm "scan_in\[$bit\]"] getBBox]
    incr port_x [$box xMin]
    incr port_y [$box yMin]
  }
  set domain_order [order_by_leaf $domain_flops [expr {$port_x / $count}] [expr {$port_y / $count}]]
  set domain_chains [cut_chains $domain_order $count $scan_chain_limit]
  set domain_chains [lmap chain $domain_chains {fix_chain_end $chain $domain}]

  # Collect the buffers that feed only a scan input or scan out
  # They were sized or inserted for the old neighbours, so they are removed
  # and the repair that follows buffers the new connections.
  set lone_buffers {}
  foreach inst $domain_flops {
    lappend lone_buffers {*}[lone_buffers_before [$inst findITerm SI]]
  }
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    set out_driver [net_driver_inst [port_net "scan_out\[$bit\]"]]
    if {$out_driver eq "" || ![is_plain_buffer $out_driver]} {
      error "scan_out\[$bit\] has no buffer to reuse"
    }
    lappend lone_buffers {*}[lone_buffers_before [lindex [buffer_pins $out_driver] 0]]
  }
  set lone_buffers [lsort -unique $lone_buffers]

  # Cut the old scan connections and remove the lone buffers
  foreach inst $domain_flops {
    [$inst findITerm SI] disconnect
  }
  set lone_nets {}
  foreach buffer $lone_buffers {
    set output [net_of [lindex [buffer_pins $buffer] 1]]
    if {$output ne ""} {
      lappend lone_nets $output
    }
  }
  foreach buffer $lone_buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net [lsort -unique $lone_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "  removed [llength $lone_buffers] buffers that fed only scan inputs or scan outs"

  # Stitch the new chains
  set bit $first_bit
  foreach chain $domain_chains {
    set previous [input_net "scan_in\[$bit\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN]]
      if {$previous eq ""} {
        set previous [odb::dbNet_create $scan_block "scan_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_out "scan_out\[$bit\]" [lindex $chain end]
    incr bit
  }

  # Trace and report the new chains
  set traced 0
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    set chain [trace_chain $bit $scan_chain_limit]
    if {$chain ne [lindex $domain_chains [expr {$bit - $first_bit}]]} {
      error "scan bit $bit does not trace as stitched"
    }
    report_chain after $bit $chain
    incr traced [llength $chain]
  }
  if {$traced != [llength $domain_flops]} {
    error "$domain chains hold $traced of [llength $domain_flops] flops after the restitch"
  }
}
check_spare_flops "after the restitch"
puts [format "Restitched the top scan chains in %.2f s" [expr {([clock milliseconds] - $scan_order_start) / 1000.0}]]
