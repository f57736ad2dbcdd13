# Floorplan and scan check

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common setup.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common rules.tcl]

set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "7_global_place"}]
set failures 0
set checks 0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "  pass  $name: $detail"
  } else {
    puts "  FAIL  $name: $detail"
    incr failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Read the placed layout
set def [file join $results_dir $stage.def]
if {![file exists $def]} {
  puts "FAIL: no placed layout $def"
  exit 1
}
puts "Checking $level from $def"
read_kit_layout
read_def $def
set block [ord::get_db_block]
lassign [die_box] die_llx die_lly die_urx die_ury
lassign [core_box] core_llx core_lly core_urx core_ury

# Tell on which die edge a port's pin lies
proc pin_edge {name} {
  global die_llx die_lly die_urx die_ury
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return none
  }
  set box [$bterm getBBox]
  set tolerance 0.2
  foreach {edge distance} [list \
      left [expr {[microns [$box xMin]] - $die_llx}] \
      right [expr {$die_urx - [microns [$box xMax]]}] \
      bottom [expr {[microns [$box yMin]] - $die_lly}] \
      top [expr {$die_ury - [microns [$box yMax]]}]] {
    if {$distance < $tolerance} {
      return $edge
    }
  }
  return inside
}

# Hold every port of a pattern to one edge
proc check_ports_on_edge {pattern edge} {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    if {[pin_edge [$bterm getName]] ne $edge} {
      lappend wrong [$bterm getName]
    }
  }
  check "pins $pattern" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count on the $edge edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 5]" : ""}]"
}

proc pin_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Check the keep-out at every SRAM's pin edge
# A placement blockage must cover the macro's height for the keep-out width on
# the pin side, and no cell may have its centre there.
proc check_sram_keepouts {keepout} {
  global macro_masters tap_master
  set block [ord::get_db_block]
  set strips {}
  foreach inst [placed_macros] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    lassign [inst_box $inst] llx lly urx ury
    set side [macro_pin_side $inst]
    set x1 [expr {$side eq "left" ? $llx - $keepout : $urx}]
    set x2 [expr {$side eq "left" ? $llx : $urx + $keepout}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[microns [$box xMin]] <= $x1 + 0.1 && [microns [$box xMax]] >= $x2 - 0.1 \
          && [microns [$box yMin]] <= $lly + 0.01 && [microns [$box yMax]] >= $ury - 0.01} {
        set covered 1
      }
    }
    check "keep-out [$inst getName]" $covered [format "%.1f um %s of the pins" $keepout $side]
    lappend strips [list $x1 $lly $x2 $ury]
  }
  set inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lassign [inst_center $inst] x y
    set x [microns $x]
    set y [microns $y]
    foreach strip $strips {
      lassign $strip x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        incr inside
      }
    }
  }
  check "keep-outs empty" [expr {$inside == 0}] "$inside cells but taps with their centre in a pin keep-out"
}

# Check the padding in the legalized rows
# Beside every cell of a padded master, no cell with a signal pin may stand
# closer than the padding.
proc check_padding {pin_count sites} {
  set padded [dict create]
  foreach master [busy_masters $pin_count] {
    dict set padded $master 1
  }
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set limit [expr {$sites * $site_width}]
  set by_row [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [expr {$signals > 0}]]
  }
  set faults 0
  set cells 0
  dict for {row cells_in_row} $by_row {
    set sorted [lsort -integer -index 0 $cells_in_row]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      lassign [lindex $sorted [expr {$i - 1}]] left_x1 left_x2 left_padded left_signals
      lassign [lindex $sorted $i] right_x1 right_x2 right_padded right_signals
      if {$right_x1 - $left_x2 < $limit && (($left_padded && $right_signals) || ($right_padded && $left_signals))} {
        incr faults
      }
    }
    incr cells [llength $sorted]
  }
  check "padding in the rows" [expr {$faults == 0}] "$faults neighbours closer than $sites site to a padded cell, $cells cells"
}

# Trace one chain from its scan input to its scan output
# Buffers and inverters that synthesis or repair put between flops, clock
# inverters such as CKINVDCx20 among them, are passed. A chain that enters a
# partition is followed no further.
proc next_in_chain {net index} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list end {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list partition [list [$inst getName] $pin]]
      }
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [net_of $output]
          }
        }
      }
    }
  }
  return [list broken {}]
}

proc trace_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 5000} {incr step} {
    lassign [next_in_chain $net $index] kind found
    switch $kind {
      end { return [list ok $flops] }
      partition { return [list partition $found] }
      broken { return [list broken $flops] }
    }
    lappend flops $found
    set net [net_of [$found findITerm QN]]
  }
  return [list loop $flops]
}

# Check the chains, their lengths and domains, and that every flop is on one
puts "Scan chains"
set chained [dict create]
set chain_bits {}
foreach {domain first_bit count} $scan_chains {
  for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} {
    lappend chain_bits $bit $domain
  }
}
foreach {bit domain} $chain_bits {
  lassign [trace_chain $bit] result flops
  set roots {}
  foreach inst $flops {
    dict set chained [$inst getName] $bit
    lappend roots [clock_root [$inst findITerm CLK]]
  }
  set roots [lsort -unique $roots]
  set last_ok [expr {[llength $flops] > 0 && [may_end_chain [lindex $flops end] $domain]}]
  check "chain $bit" [expr {$result eq "ok" && [llength $flops] <= $scan_chain_limit && $roots eq [list $domain] && $last_ok}] \
    "[llength $flops] flops, $result, clocks $roots[expr {$last_ok ? "" : ", ends on a synchronizer's first stage"}]"
}
set scan_flops 0
set plain_flops {}
set chained_spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_spare_flop $inst]} {
    if {[dict exists $chained [$inst getName]]} {
      lappend chained_spares [$inst getName]
    }
  } elseif {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set chained_flops [expr {[dict size $chained] - [llength $chained_spares]}]
check "every flop on a chain" [expr {$chained_flops == $scan_flops && [llength $plain_flops] == 0}] \
  "$chained_flops of $scan_flops scan flops chained, [llength $plain_flops] flops without scan"

# Check that every spare flop is tied and off the chains
lassign [spare_flop_faults] spare_flops spare_faults
foreach name $chained_spares {
  lappend spare_faults "$name is traced on chain [dict get $chained $name]"
}
check "spare flops tied" [expr {[llength $spare_faults] == 0}] \
  "$spare_flops spare flops, [llength $spare_faults] clocked, off their group's ties or on a chain[expr {[llength $spare_faults] ? ", such as [lindex $spare_faults 0]" : ""}]"

# Check the routing layer settings against the specification
puts "Rules"
set spec_signal [dict get {nile_chan M2-M6 nile_idm M2-M7 nile_idm_column M2-M7} $level]
set spec_clock [dict get {nile_chan M5-M6 nile_idm M5-M7 nile_idm_column M5-M7} $level]
check "signal layers" [expr {$signal_layers eq $spec_signal}] "$signal_layers, specified $spec_signal"
check "clock layers" [expr {$clock_layers eq $spec_clock}] "$clock_layers, specified $spec_clock"
check "clock rule" [expr {[$block findNonDefaultRule clock_tree] ne "NULL"}] "non-default rule clock_tree"
check "padding" [expr {$padding_pin_count == 5 && $padding_sites == 1}] \
  "$padding_sites site beside masters with $padding_pin_count or more signal pins ([llength [busy_masters $padding_pin_count]] masters)"

# Find the highest layer that any shape of the level uses
proc highest_layer {} {
  set highest 0
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
        }
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $highest} {
          set highest $level
        }
      }
    }
  }
  return $highest
}

# Check the layers and shapes of the level
proc reserved_track_faults {} {
  global reserved_track_offset reserved_track_pitch reserved_track_period reserved_track_index reserved_track_layer
  set faults 0
  set layer_name $reserved_track_layer
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set x1 [microns [$box xMin]]
        set x2 [microns [$box xMax]]
        set width [expr {$x2 - $x1}]
        set keepout [expr {$width <= 0.0321 ? 0.048 : 0.088}]
        set first [expr {int(floor(($x1 - $keepout - $reserved_track_offset) / $reserved_track_pitch))}]
        set last [expr {int(ceil(($x2 + $keepout - $reserved_track_offset) / $reserved_track_pitch))}]
        for {set k $first} {$k <= $last} {incr k} {
          if {$k % $reserved_track_period != $reserved_track_index} {
            continue
          }
          set center [expr {$reserved_track_offset + $k * $reserved_track_pitch}]
          if {$x1 < $center + $keepout - 0.0005 && $x2 > $center - $keepout + 0.0005} {
            incr faults
          }
        }
      }
    }
  }
  return $faults
}

# Check that every cell lies within the tap distance of a tap in its row
proc check_taps {master_name distance} {
  set limit [dbu $distance]
  set far 0
  set rows 0
  dict for {row_y cells} [cells_by_row] {
    set taps {}
    foreach cell $cells {
      lassign $cell x1 x2 name
      if {$name eq $master_name} {
        lappend taps [expr {($x1 + $x2) / 2}]
      }
    }
    set row_far 0
    foreach cell $cells {
      lassign $cell x1 x2 name
      set center [expr {($x1 + $x2) / 2}]
      set nearest {}
      foreach tap $taps {
        set gap [expr {abs($tap - $center)}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest eq "" || $nearest > $limit} {
        incr far
        set row_far 1
      }
    }
    incr rows $row_far
  }
  check "taps" [expr {$far == 0}] "$far cells beyond $distance um of a tap in their row, in $rows rows"
}

check_taps $tap_master $tap_distance

set highest [highest_layer]
set allowed [dict get {nile_chan 6 nile_idm 9 nile_idm_column 9} $level]
check "highest layer" [expr {$highest <= $allowed}] "M$highest used, M$allowed allowed"

# Check the reserved M7 tracks and the partition chains of a top
proc check_top_tracks_and_chains {} {
  global reserved_track_layer reserved_track_offset reserved_track_pitch reserved_track_index reserved_track_period die_urx
  set block [ord::get_db_block]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_track_layer} {
      incr blocked
    }
  }
  set tracks [expr {int(($die_urx - $reserved_track_offset) / $reserved_track_pitch) + 1}]
  set reserved [expr {($tracks - $reserved_track_index - 1) / $reserved_track_period + 1}]
  check "reserved tracks blocked" [expr {$blocked >= $reserved}] "$blocked obstructions for $reserved reserved M7 tracks"
  set faults [reserved_track_faults]
  check "reserved tracks clear" [expr {$faults == 0}] "$faults supply shapes within the keep-out of a reserved track"

  # Check the partition chains pass through one port buffer each way
  set through 0
  for {set bit 0} {$bit < 64} {incr bit} {
    lassign [trace_chain $bit] result target
    if {$result eq "partition" && [lindex $target 0] eq "u_chan[expr {$bit / 16}]"} {
      incr through
    }
  }
  check "partition chains" [expr {$through == 64}] "$through of 64 scan inputs reach their partition"
}

# Check the column derivative's outline, partitions, banks, pins and register groups
proc check_column_floorplan {} {
  global die_llx die_lly die_urx die_ury core_llx core_lly core_urx core_ury macro_pin_keepout \
    padding_pin_count padding_sites macro_halo
  set block [ord::get_db_block]
  set width [expr {$die_urx - $die_llx}]
  set height [expr {$die_ury - $die_lly}]
  check "outline in the slot" [expr {$width <= 175.0 && $height <= 380.0 && $height > $width}] \
    [format "%.3f x %.3f um, %.0f um2, slot 175 x 380 um with the wide side vertical" $width $height [expr {$width * $height}]]

  # Check the partition column
  set boxes {}
  foreach {name orientation} {u_chan0 R0 u_chan1 MX u_chan2 R0 u_chan3 MX} {
    set inst [$block findInst $name]
    check "orientation $name" [expr {[$inst getOrient] eq $orientation}] [$inst getOrient]
    lappend boxes [inst_box $inst]
  }
  set channels {}
  set aligned 1
  for {set index 1} {$index < 4} {incr index} {
    lappend channels [expr {[lindex $boxes $index 1] - [lindex $boxes [expr {$index - 1}] 3]}]
    if {![near [lindex $boxes $index 0] [lindex $boxes 0 0] 0.001]} {
      set aligned 0
    }
  }
  set channels_ok [expr {$aligned && [tcl::mathfunc::min {*}$channels] > 0 && [tcl::mathfunc::max {*}$channels] <= 12.0}]
  check "partition column" $channels_ok \
    [format "u_chan0 to u_chan3 south to north at one x, channels %s um, at most 12" [lmap value $channels {format %.3f $value}]]
  set ring [expr {min([lindex $boxes 0 0] - $core_llx, [lindex $boxes 0 1] - $core_lly, $core_ury - [lindex $boxes 3 3])}]
  check "edge ring" [expr {$ring >= 4.5}] [format "%.2f um of rows west, south and north of the partitions" $ring]
  set block_east [lindex $boxes 0 2]
  lassign [lindex $boxes 1] llx middle_south
  set middle_south [lindex $boxes 1 3]
  set middle_north [lindex $boxes 2 1]

  # Check the bank columns and lane clusters
  set columns {}
  set lanes {}
  set faults {}
  for {set bank 0} {$bank < 16} {incr bank} {
    set inst [$block findInst "u_linebuf.bank\[$bank\].u_bank.u_macro"]
    if {$inst eq "NULL" || [$inst getOrient] ne "R0"} {
      lappend faults "bank $bank missing or not R0"
      continue
    }
    lassign [inst_box $inst] llx lly urx ury
    if {$llx <= $block_east} {
      lappend faults "bank $bank not east of the partitions"
    }
    dict lappend columns [format %.3f $llx] $bank
    set lane [expr {$bank % 4}]
    if {[dict exists $lanes $lane]} {
      lassign [dict get $lanes $lane] low high
      dict set lanes $lane [list [expr {min($low, $lly)}] [expr {max($high, $ury)}]]
    } else {
      dict set lanes $lane [list $lly $ury]
    }
  }
  set xs [lsort -real [dict keys $columns]]
  if {[llength $xs] == 2} {
    foreach x $xs expected {{0 1 2 3 4 5 6 7} {8 9 10 11 12 13 14 15}} {
      if {[lsort -integer [dict get $columns $x]] ne $expected} {
        lappend faults "column at $x holds banks [lsort -integer [dict get $columns $x]]"
      }
    }
  } else {
    lappend faults "[llength $xs] bank columns"
  }
  for {set lane 0} {$lane < 4 && [dict size $lanes] == 4} {incr lane} {
    lassign [dict get $lanes $lane] low high
    if {$high - $low > 2 * 33.6 + 4 * $macro_halo + 1.0} {
      lappend faults [format "lane %d spans %.1f um, more than two banks" $lane [expr {$high - $low}]]
    }
    if {$lane > 0 && $low < [lindex [dict get $lanes [expr {$lane - 1}]] 1]} {
      lappend faults "lane $lane is not north of lane [expr {$lane - 1}]"
    }
  }
  check "bank clusters" [expr {[llength $faults] == 0}] \
    "[expr {[llength $faults] ? [lrange $faults 0 3] : "two columns of eight, lanes 0 to 3 in 2 by 2 clusters south to north"}]"
  set gap_south [lindex [dict get $lanes 1] 1]
  set gap_north [lindex [dict get $lanes 2] 0]
  check "middle band" [expr {$gap_north > $gap_south && $gap_south < ($middle_south + $middle_north) / 2.0 \
      && $gap_north > ($middle_south + $middle_north) / 2.0}] \
    [format "gap between lanes 1 and 2 from %.1f to %.1f um, second channel at %.1f um" $gap_south $gap_north \
      [expr {($middle_south + $middle_north) / 2.0}]]
  check_sram_keepouts $macro_pin_keepout
  check_padding $padding_pin_count $padding_sites

  # Check each pin's edge and span
  proc span_faults {ports edge low high} {
    set wrong {}
    foreach port $ports {
      lassign [pin_center $port] x y
      set along [expr {$edge in {left right} ? $y : $x}]
      if {[pin_edge $port] ne $edge || $along < $low || $along > $high} {
        lappend wrong $port
      }
    }
    return $wrong
  }
  proc check_span {label ports edge low high} {
    set wrong [span_faults $ports $edge $low $high]
    check "pins $label" [expr {[llength $ports] > 0 && [llength $wrong] == 0}] \
      [format "%d on the %s edge from %.1f to %.1f um%s" [llength $ports] $edge $low $high \
        [expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 3]" : ""}]]
  }
  proc ports_matching {pattern} {
    lmap bterm [[ord::get_db_block] getBTerms] {expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}
  }
  proc scan_ports {first last} {
    set ports {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return $ports
  }
  check_span clk_smp clk_smp bottom $die_llx [expr {$die_llx + 5.0}]
  check_span rst_smp_n rst_smp_n left $die_lly [expr {$die_lly + 5.0}]
  foreach index {0 1 2 3} {
    check_span smp_data$index [ports_matching "smp_data$index*"] left [lindex $boxes $index 1] [lindex $boxes $index 3]
  }
  check_span "smp_period, scan 16 to 47" [concat smp_period [scan_ports 16 47]] left \
    [expr {$middle_south - 6.5}] [expr {$middle_north + 6.5}]
  check_span "scan 0 to 15" [scan_ports 0 15] bottom [lindex $boxes 0 0] [lindex $boxes 0 2]
  check_span "scan 48 to 63" [scan_ports 48 63] top [lindex $boxes 3 0] [lindex $boxes 3 2]
  check_span "scan 64 to 71, scan_en, test_mode" [concat scan_en test_mode [scan_ports 64 71]] bottom $block_east $die_urx
  check_span "apb_*, trig_event" [concat trig_event [ports_matching apb_*]] top $block_east $die_urx
  foreach lane {0 1 2 3} {
    set bits {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
      lappend bits "out_data\[$bit\]"
    }
    check_span "out_data lane $lane" $bits right {*}[dict get $lanes $lane]
  }
  check_span "out_valid, out_last, out_ready, out_tag" [concat out_valid out_last out_ready [ports_matching out_tag*]] \
    right $gap_south $gap_north

  # Check the register groups against the middle band and the north end
  # A register may stand up to 2 um outside its box after legalization.
  set banks_north [lindex [dict get $lanes 3] 1]
  set groups [dict create "middle band" {} "north end" {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set clock [clock_root [$inst findITerm CLK]]
    if {[regexp {^u_(regs|apb_reset)\.|^u_ingress\.trigger} $name] || ([string match u_handshake.* $name] && $clock eq "apb_pclk")} {
      dict lappend groups "north end" $inst
    } elseif {[regexp {^u_(steer|frame|linebuf|handshake)\.} $name] \
        || ([string match u_readout.* $name] && ![regexp {out_data|skid_data} $name])} {
      dict lappend groups "middle band" $inst
    }
  }
  # The middle band takes in the second channel.
  set west [lindex $boxes 0 0]
  foreach {label regions} [list \
      "middle band" [list [list $block_east $gap_south $core_urx $gap_north] [list $west $middle_south $block_east $middle_north]] \
      "north end" [list [list $block_east $banks_north $core_urx $core_ury]]] {
    set outside {}
    foreach inst [dict get $groups $label] {
      lassign [inst_center $inst] x y
      set x [microns $x]
      set y [microns $y]
      set inside 0
      foreach box $regions {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 - 2.0 && $x <= $x2 + 2.0 && $y >= $y1 - 2.0 && $y <= $y2 + 2.0} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside [$inst getName]
      }
    }
    set count [llength [dict get $groups $label]]
    check "registers in the $label" [expr {$count > 0 && [llength $outside] == 0}] \
      [format "%d of %d within %s%s" [expr {$count - [llength $outside]}] $count \
        [join [lmap box $regions {format "%.1f %.1f %.1f %.1f" {*}$box}] " or "] \
        [expr {[llength $outside] ? ", such as [lindex $outside 0]" : ""}]]
  }
}

# Check the level's own floorplan
puts "Floorplan"
if {$level eq "nile_chan"} {
  set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / $core_area}]
  check "utilization" [near $utilization 54.0 4.0] [format "%.1f%% of the core, 54%% planned, 4 points allowed for scan, taps and repair" $utilization]
  check "utilization of release 2.1" [expr {$utilization <= 56.5}] [format "%.1f%% of the core, at most 56.5%%, the density of release 1.4" $utilization]

  set order {}
  foreach master $macro_masters {
    set inst [macro_of $master]
    lappend order [list [lindex [inst_box $inst] 0] $master [$inst getOrient]]
  }
  set expected {fakeram7_256x32 MY fakeregfile_128x64 MY fakeregfile_64x64 MY fakeregfile_32x46 MY fakeram7_128x64 R0}
  set found {}
  foreach entry [lsort -real -index 0 $order] {
    lappend found [lindex $entry 1] [lindex $entry 2]
  }
  check "SRAM order and orientation" [expr {$found eq $expected}] "west to east: $found"
  check_sram_keepouts $macro_pin_keepout
  check_padding $padding_pin_count $padding_sites

  check_ports_on_edge smp_* left
  check_ports_on_edge pix_* right
  check_ports_on_edge mem_* right
  check_ports_on_edge scan_* bottom
  check_ports_on_edge test_mode bottom
  check_ports_on_edge clk_smp top
  check_ports_on_edge ctl_run top
  check_ports_on_edge rst_smp_n top
  lassign [pin_center clk_smp] clock_x clock_y
  check "clock pin centred" [near $clock_x [expr {($die_llx + $die_urx) / 2}] 1.0] [format "x = %.2f um" $clock_x]
} elseif {$level eq "nile_idm_column"} {
  check_column_floorplan
  check_top_tracks_and_chains
} else {
  set width [expr {$die_urx - $die_llx}]
  set height [expr {$die_ury - $die_lly}]
  check "aspect ratio" [near [expr {$width / $height}] 1.6 0.01] [format "%.2f x %.2f um" $width $height]

  set partitions {}
  foreach {name orientation} {u_chan0 R0 u_chan1 R0 u_chan2 MX u_chan3 MX} {
    set inst [$block findInst $name]
    check "orientation $name" [expr {[$inst getOrient] eq $orientation}] [$inst getOrient]
    dict set partitions $name [inst_box $inst]
  }
  lassign [dict get $partitions u_chan0] sw_llx sw_lly sw_urx sw_ury
  lassign [dict get $partitions u_chan1] se_llx se_lly se_urx se_ury
  lassign [dict get $partitions u_chan2] nw_llx nw_lly nw_urx nw_ury
  lassign [dict get $partitions u_chan3] ne_llx ne_lly ne_urx ne_ury
  set vertical [expr {$se_llx - $sw_urx}]
  set horizontal [expr {$nw_lly - $sw_ury}]
  check "channels" [expr {$vertical > 0 && $vertical <= 12.0 && $horizontal > 0 && $horizontal <= 12.0 \
      && [near $sw_llx $nw_llx 0.01] && [near $sw_lly $se_lly 0.01]}] \
    [format "vertical %.2f um, horizontal %.2f um, at most 12" $vertical $horizontal]
  set ring [expr {min($sw_llx - $core_llx, $sw_lly - $core_lly, $core_ury - $nw_ury)}]
  check "edge ring" [expr {$ring >= 4.5}] [format "%.2f um of rows west, south and north of the partitions" $ring]
  set banks 0
  foreach inst [placed_macros] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "R0" \
        && [lindex [inst_box $inst] 0] > $ne_urx} {
      incr banks
    }
  }
  check "banks" [expr {$banks == 16}] "$banks of 16 banks R0 east of the partitions"
  check_sram_keepouts $macro_pin_keepout
  check_padding $padding_pin_count $padding_sites

  check_ports_on_edge smp_* left
  check_ports_on_edge rst_smp_n left
  check_ports_on_edge out_* right
  check_ports_on_edge apb_* top
  check_ports_on_edge trig_event top
  check_ports_on_edge test_mode bottom
  check_ports_on_edge scan_en bottom
  foreach {first last edge} {0 31 bottom 32 63 top 64 71 bottom} {
    set wrong {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        if {[pin_edge $port] ne $edge} {
          lappend wrong $port
        }
      }
    }
    check "pins scan $first to $last" [expr {[llength $wrong] == 0}] "on the $edge edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 5]" : ""}]"
  }
  lassign [pin_center clk_smp] clock_x clock_y
  check "clock pin at the southwest corner" [expr {[pin_edge clk_smp] eq "bottom" && $clock_x - $die_llx < 5.0}] \
    [format "x = %.2f um on the %s edge" $clock_x [pin_edge clk_smp]]

  check_top_tracks_and_chains
}

puts "$checks checks, [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
