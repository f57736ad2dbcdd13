# Clock insertion and skew over every sink

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
source [file join [file dirname [info script]] .. flow common scan.tcl]

set clock_name clk_smp
set max_insertion 600.0
set max_spread 100.0
set partition_share [expr {[info exists ::env(CLOCK_PARTITION_SHARE)] ? $::env(CLOCK_PARTITION_SHARE) : 340.0}]
set top_share [expr {[info exists ::env(CLOCK_PIN_SHARE)] ? $::env(CLOCK_PIN_SHARE) : 230.0}]
puts "clock_tree: $clock_name sinks of $top at $corner"

# Collect the rising-edge sinks, flops and SRAM clock pins alike
set sinks {}
set clocked_spares {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  if {[is_spare_name [get_full_name [get_cells -of_objects $pin]]]} {
    lappend clocked_spares [get_full_name $pin]
  } else {
    lappend sinks $pin
  }
}

# Check that every spare flop has its clock on a tie of its own group
set tied 0
set spare_faults [lmap name $clocked_spares {string cat "$name is a sink of $clock_name"}]
foreach cell [get_cells -hierarchical -quiet spare_*] {
  set name [get_full_name $cell]
  if {![is_spare_name $name] || ![string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  set pin [get_pins $name/CLK]
  set drivers {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![get_property $driver is_hierarchical]} {
        lappend drivers [get_cells -of_objects $driver]
      }
    }
  }
  set tie [lindex $drivers 0]
  if {[llength $drivers] == 1 && [string match TIE* [get_property $tie ref_name]]
      && [spare_group [get_full_name $tie]] eq [spare_group $name]} {
    incr tied
  } elseif {"$name/CLK" ni $clocked_spares} {
    lappend spare_faults "$name/CLK is not on a tie of its group"
  }
}
foreach fault $spare_faults {
  puts "clock_tree: FAIL spare flop $fault"
}
puts "clock_tree: $tied spare flops with CLK on a tie of their group, left out of the sinks"

if {[llength $sinks] == 0} {
  puts "clock_tree: FAIL no $clock_name sink was found"
  exit 1
}

# Add the SRAM clock pins that drive no output
# A write clock has only setup and hold checks, so the timer does not count its
# SRAM as a register of that clock.
set sink_names [lmap pin $sinks {get_full_name $pin}]
set macro_pins 0
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] ni {clk wclk rclk} || [get_full_name $pin] in $sink_names} {
      continue
    }
    lappend sinks $pin
    lappend sink_names [get_full_name $pin]
    incr macro_pins
  }
}
puts "clock_tree: $macro_pins SRAM clock pins added to [expr {[llength $sinks] - $macro_pins}] register clock pins"

# Read the late and early arrival at each sink
set table [open [file join $out_dir sinks.tsv] w]
puts $table "sink\tlate_ps\tearly_ps"
set missing 0
set groups {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
    puts "clock_tree: FAIL no arrival at $name"
    incr missing
    continue
  }
  puts $table "$name\t$late\t$early"
  set group $top
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      set group $instance
    }
  }
  dict lappend groups $group [list $name $late $early]
}
close $table

# Take the spread at one derate, since the gap between late and early
# arrivals is the on-chip variation that the timing checks already hold.
proc extremes {entries index} {
  set values [lsort -real -index $index $entries]
  return [list [lindex $values 0] [lindex $values end]]
}

set all {}
dict for {group entries} $groups {
  lappend all {*}$entries
}
lassign [extremes $all 1] first_late last_late
lassign [extremes $all 2] first_early last_early
set insertion [lindex $last_late 1]
set late_spread [expr {[lindex $last_late 1] - [lindex $first_late 1]}]
set early_spread [expr {[lindex $last_early 2] - [lindex $first_early 2]}]
set spread [expr {max($late_spread, $early_spread)}]

set lines {}
lappend lines [format "%d sinks of %s, corner %s" [llength $all] $clock_name $corner]
lappend lines [format "insertion %.1f ps at %s (limit %.0f)" $insertion [lindex $last_late 0] $max_insertion]
lappend lines [format "spread %.1f ps late, %.1f ps early, from %s to %s (limit %.0f)" \
  $late_spread $early_spread [lindex $first_late 0] [lindex $last_late 0] $max_spread]

# Split the insertion at each partition pin
# The pin's arrival is read at the partition's first cell, on the net that
# its clock port drives, since the port itself is no timing node.
dict for {group entries} $groups {
  lassign [extremes $entries 1] first last
  set count [llength $entries]
  if {$group eq $top && [llength $instances] > 0} {
    lappend lines [format "%s own sinks: %d, late %.1f to %.1f ps" $group $count [lindex $first 1] [lindex $last 1]]
    continue
  }
  set pin_arrival 0.0
  if {$group ne $top} {
    set port_loads {}
    foreach pin [get_pins -of_objects [get_nets $group/$clock_name]] {
      if {[string match $group/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]
          && [get_property $pin direction] eq "input"} {
        lappend port_loads [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $port_loads] == 0} {
      puts "clock_tree: FAIL no cell on the clock port of $group"
      incr missing
      continue
    }
    set pin_arrival [tcl::mathfunc::max {*}$port_loads]
    lappend lines [format "%s pin: %.1f ps from the clock port (share %.0f, %s)" $group $pin_arrival $top_share \
      [expr {$pin_arrival <= $top_share ? "within" : "over"}]]
  }
  set own [expr {[lindex $last 1] - $pin_arrival}]
  lappend lines [format "%s own insertion: %.1f ps over %d sinks, late %.1f to %.1f ps (share %.0f, %s)" \
    $group $own $count [lindex $first 1] [lindex $last 1] $partition_share \
    [expr {$own <= $partition_share ? "within" : "over"}]]
}

# Judge the limits
set failures [expr {$missing + [llength $spare_faults]}]
if {[llength $spare_faults] > 0} {
  lappend lines "FAIL [llength $spare_faults] spare flops clocked, such as [lindex $spare_faults 0]"
}
if {$insertion > $max_insertion} {
  lappend lines "FAIL insertion over $max_insertion ps"
  incr failures
}
if {$spread > $max_spread} {
  lappend lines "FAIL spread over $max_spread ps"
  incr failures
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
lappend lines "$verdict $top $corner"

set report [open [file join $out_dir report.txt] w]
foreach line $lines {
  puts "clock_tree: $line"
  puts $report $line
}
close $report
if {$failures} {
  exit 1
}
