# Top clock match

# Give a partition register's latency behind its clock pin
# The timing view gives the clock tree delay inside as min and max clock tree
# paths, and the registers lie between the two.
proc block_tree_latency {lib_file} {
  set text [read [set file [open $lib_file]]]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(\S+\) \x7b\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "no $kind in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc mean_pin_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Give the gap from the top registers to the partition registers
# The top is aimed a lead ahead of the partitions, which the pixel hop's hold
# needs and the top's paths into the partitions can give.
proc top_match_gap {partitions inside lead corner} {
  set pins [lmap partition $partitions {get_pins $partition/clk_smp}]
  set target [expr {[mean_pin_arrival $pins $corner] + $inside - $lead}]
  return [list $target [mean_clock_arrival clk_smp $corner]]
}

# Give the gap from one partition's clock pin to the top registers' aim
proc partition_match_gap {partition inside lead corner} {
  set target [expr {[mean_clock_arrival clk_smp $corner] - $inside + $lead}]
  return [list $target [clock_pin_arrival [get_pins $partition/clk_smp] $corner]]
}

# Give the gap from the bank macro clock pins to the top registers
proc bank_match_gap {macro_pins corner} {
  return [list [mean_clock_arrival clk_smp $corner] [mean_pin_arrival $macro_pins $corner]]
}

# Delay a branch until its sinks meet a target latency
# Delay buffers go in at the branch's root, one at a time, until one more
# would pass the target by more than the gap left. The root driver's size
# then trims what is left, in steps of a few picoseconds.
proc match_clock_branch {label net gap_command} {
  global clock_delay_buffer clock_match_step clock_match_limit clock_trim_buffers
  set block [ord::get_db_block]
  set occupancy [row_occupancy]
  lassign [[net_driver $net] getAvgXY] found root_x root_y
  for {set count 0} {$count <= $clock_match_limit} {incr count} {
    estimate_parasitics -placement
    lassign [{*}$gap_command] target latency
    set gap [expr {$target - $latency}]
    puts [format "Clock match %s %d: target %.1f ps, branch %.1f ps, gap %.1f ps" $label $count $target $latency $gap]
    if {$count > 0} {
      set step [expr {$last_gap - $gap}]
    } else {
      set step $clock_match_step
    }
    if {$gap < $step / 2.0 || $count == $clock_match_limit} {
      break
    }
    set last_gap $gap

    # Put a delay buffer between the branch's driver and its net
    set name clock_delay_${label}_$count
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
    set delay_net [odb::dbNet_create $block ${name}_net]
    $delay_net setSigType CLOCK
    set root_driver [net_driver $net]
    $root_driver disconnect
    $root_driver connect $delay_net
    place_cell_near $delay [microns $root_x] [microns $root_y] occupancy
    foreach pin [$delay getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $delay_net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
  }

  # Size the root driver for the smallest gap
  # A branch whose root is still its clock gate keeps the gate's size.
  set root [[net_driver $net] getInst]
  if {[string match ICG* [[$root getMaster] getName]]} {
    puts [format "Clock match %s left at its gate: target %.1f ps, branch %.1f ps, gap %.1f ps" $label $target $latency $gap]
    return
  }
  set best_master [[$root getMaster] getName]
  set best_gap [expr {abs($gap)}]
  foreach master_name $clock_trim_buffers {
    $root swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    lassign [{*}$gap_command] target latency
    set trial_gap [expr {$target - $latency}]
    puts [format "  trim %s %-22s gap %.1f ps" $label $master_name $trial_gap]
    if {abs($trial_gap) < $best_gap} {
      set best_gap [expr {abs($trial_gap)}]
      set best_master $master_name
    }
  }
  $root swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics -placement
  lassign [{*}$gap_command] target latency
  puts [format "Clock match %s trimmed with %s: target %.1f ps, branch %.1f ps, gap %.1f ps" \
    $label $best_master $target $latency [expr {$target - $latency}]]
}

# Match the top registers to the partitions, then the banks to the registers
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set corner [lindex [flow_corners] 0]
set inside [block_tree_latency [block_library [lindex [block_views] 1] $corner]]
match_clock_branch top $top_net [list top_match_gap $partitions $inside $top_clock_lead $corner]

# Delay the partitions where the top's own tree came out too slow for the lead
# A match can only add delay, so a register tree that comes out slower than
# its aim loses the lead. Each partition's branch is then delayed until its
# registers stand the lead after the top's.
lassign [top_match_gap $partitions $inside $top_clock_lead $corner] target latency
if {$target - $latency < -$clock_match_step / 4.0} {
  puts [format "Clock match top is %.1f ps late, so the partitions are delayed" [expr {$latency - $target}]]
  foreach partition $partitions {
    set net [[[$block findInst clock_branch_$partition] findITerm Y] getNet]
    match_clock_branch $partition $net [list partition_match_gap $partition $inside $top_clock_lead $corner]
  }
}

set macro_pins {}
foreach gate $bank_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "Bank branch below [$branch_gate getName] reaches [llength $macro_pins] macro clock pins"
match_clock_branch banks $bank_net [list bank_match_gap $macro_pins $corner]

# Restitch the scan chains along the built tree
source [file join $flow_dir common top_scan_order.tcl]
