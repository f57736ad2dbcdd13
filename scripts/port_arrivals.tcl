# Clock arrivals at the top's port registers

set build_name $::env(PORT_NAME)
set corner $::env(PORT_CORNER)
set out_dir $::env(PORT_OUT)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(PORT_THREADS)] ? $::env(PORT_THREADS) : 4}]
puts "port_arrivals: $build_name, corner $corner, mode func"

proc fail {message} {
  puts "port_arrivals: FAIL $message"
  exit 1
}

proc require {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

# Read the kit's cells, the macros and the partition's view of the corner
# The sequential views come from the sign-off run's own copy where it kept
# one, so that the clock gates pass the clock as sign-off read them.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set seq_dir $::env(PORT_SEQ_DIR)
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {RVT LVT SLVT} {
    set pattern asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*
    set found [lsort [glob -nocomplain [file join $seq_dir $pattern]]]
    if {$group ne "SEQ" || [llength $found] == 0} {
      set found [lsort [glob -nocomplain [file join $lib_dir $pattern]]]
    }
    if {[llength $found] == 0} {
      fail "no $pattern in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
# Refuse a partition view or parasitics of another corner
foreach {path suffix} [list $::env(PORT_BLOCK_LIB) _[string tolower $corner].lib $::env(PORT_SPEF) /$corner.spef] {
  if {![string match *$suffix $path]} {
    fail "$path is not of corner $corner"
  }
}
puts "port_arrivals: partition view [require $::env(PORT_BLOCK_LIB)]"
read_liberty $::env(PORT_BLOCK_LIB)
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty [require [file join $lib_dir $macro.lib]]
}

# Load the final top and sign-off's parasitics
puts "port_arrivals: layout [require $::env(PORT_DB)]"
read_db $::env(PORT_DB)
puts "port_arrivals: parasitics [require $::env(PORT_SPEF)]"
read_spef $::env(PORT_SPEF)

# Read the build's own functional constraints with the tree marked as built
set ::clock_tree_built 1
puts "port_arrivals: constraints [require $::env(PORT_SDC)]"
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# The port budgets ask the timer for clock arrivals while the constraints are
# read, and nets reduced then keep that model until the parasitics are reread.
read_spef $::env(PORT_SPEF)
report_parasitic_annotation

# Take a pin's clock arrival midway between early and late, as the port budgets do
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

proc is_macro_cell {cell} {
  set master [get_property $cell ref_name]
  return [expr {[string match fake* $master] || $master eq "nile_chan"}]
}

# Collect the clock pins of a clock's own registers, macros and partitions aside
# PORT_LEAVE_OUT names registers to drop, which only the bad case of the
# register mean's cross-check gives.
proc own_registers {clock} {
  set leave_out [expr {[info exists ::env(PORT_LEAVE_OUT)] ? $::env(PORT_LEAVE_OUT) : ""}]
  set pins {}
  set dropped 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$leave_out ne "" && [string match $leave_out $name]} {
      incr dropped
      continue
    }
    if {![is_macro_cell [get_cells -of_objects $pin]]} {
      dict set pins $name $pin
    }
  }
  if {$leave_out ne ""} {
    puts "port_arrivals: $dropped registers of $clock left out by $leave_out"
  }
  return $pins
}

# Find the registers that a port reaches first, or that drive it
proc port_registers {ports direction clock_pins} {
  set found {}
  set macros {}
  set others {}
  set ports_reached {}
  if {$direction eq "input"} {
    set ends [get_fanout -from $ports -flat -endpoints_only]
  } else {
    set ends [get_fanin -to $ports -flat -startpoints_only]
  }
  foreach end $ends {
    if {[get_property $end is_port]} {
      lappend ports_reached [get_full_name $end]
      continue
    }
    set cell [get_cells -of_objects $end]
    if {[is_macro_cell $cell]} {
      lappend macros [get_full_name $end]
      continue
    }
    set matched 0
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set name [get_full_name $pin]
      if {[dict exists $clock_pins $name]} {
        dict set found $name [dict get $clock_pins $name]
        set matched 1
      }
    }
    if {!$matched} {
      lappend others [get_full_name $end]
    }
  }
  return [list $found [lsort -unique $macros] [lsort -unique $others] [lsort -unique $ports_reached]]
}

proc statistics {pins} {
  set values [lmap {name pin} $pins {arrival $pin}]
  if {[llength $values] == 0} {
    return {0 - - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [format %.1f $mean] \
    [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]]
}

set table [open [file join $out_dir arrivals_$corner.tsv] w]
puts $table "# generated by scripts/port_arrivals.tcl from $::env(PORT_DB)"
puts $table "build\tcorner\tclock\tset\tdirection\tregisters\tmean_ps\tmin_ps\tmax_ps\tnote"
set lines {}

proc record {clock set direction stats note} {
  global table lines build_name corner
  puts $table [join [list $build_name $corner $clock $set $direction {*}$stats $note] \t]
  lassign $stats count mean low high
  set line [format "%-9s %-22s %-6s %5s %8s %8s %8s  %s" $clock $set $direction $count $mean $low $high $note]
  lappend lines $line
  puts "port_arrivals: $line"
}

# Group the ports of each clock
# A group whose ports are all missing fails, since the SDC names every one.
set port_groups {
  clk_smp {
    input smp_data {smp_data0* smp_data1* smp_data2* smp_data3*}
    input smp_period smp_period*
    input trig_event trig_event
    input out_ready out_ready
    input rst_smp_n rst_smp_n
    output out_data out_data*
    output out_valid out_valid
    output out_last out_last
    output out_tag out_tag*
  }
  apb_pclk {
    input apb_psel apb_psel
    input apb_penable apb_penable
    input apb_pwrite apb_pwrite
    input apb_paddr apb_paddr*
    input apb_pwdata apb_pwdata*
    input apb_pstrb apb_pstrb*
    input apb_pprot apb_pprot*
    input apb_presetn apb_presetn
    output apb_prdata apb_prdata*
    output apb_pready apb_pready
    output apb_pslverr apb_pslverr
  }
}

set failures 0
dict for {clock groups} $port_groups {
  puts "port_arrivals: $clock registers"
  set clock_pins [own_registers $clock]
  if {[dict size $clock_pins] == 0} {
    fail "$clock reaches no register"
  }

  # Ask the SDC helper for the mean and its reference register
  set helper_mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    fail "at_mean_arrival $clock named no reference register ($words)"
  }
  set reference [lindex $words $index+1]
  set reference_name [get_full_name $reference]
  set own [statistics $clock_pins]
  lassign $own count own_mean low high
  record $clock helper_mean all [list - [format %.1f $helper_mean] - -] "mean_clock_arrival"
  record $clock reference all [list 1 [format %.1f [arrival $reference]] - -] $reference_name
  record $clock own_registers all $own "every rising-edge register, macros aside"

  # The mean of this script's register set must match the helper's, or the
  # arrivals below are read differently from the port budgets
  if {abs($own_mean - $helper_mean) > 0.1} {
    puts [format "port_arrivals: FAIL own register mean %.1f ps against the helper's %.1f ps" $own_mean $helper_mean]
    incr failures
  }

  foreach direction {input output} {
    set union {}
    set union_macros {}
    foreach {side name patterns} $groups {
      if {$side ne $direction} {
        continue
      }
      set ports [get_ports -quiet $patterns]
      if {[llength $ports] == 0} {
        fail "no port matches $patterns"
      }
      lassign [port_registers $ports $direction $clock_pins] found macros others ports_reached
      set note [expr {[llength $ports] == 1 ? "1 port" : "[llength $ports] ports"}]
      if {[llength $macros]} {
        append note ", [llength $macros] macro pins left out"
      }
      if {[llength $others]} {
        append note ", [llength $others] ends of another clock left out"
      }
      if {[llength $ports_reached]} {
        append note ", paths to or from [llength $ports_reached] ports"
      }
      if {[dict size $found] == 0} {
        append note ", no timed path to a register"
      }
      record $clock $name $direction [statistics $found] $note
      set union [dict merge $union $found]
      lappend union_macros {*}$macros
      set pin_list [open [file join $::out_dir registers_${corner}_${clock}_$name.txt] w]
      dict for {pin_name pin} $found {
        puts $pin_list [format "%s\t%.1f" $pin_name [arrival $pin]]
      }
      close $pin_list
    }
    if {[dict size $union] == 0} {
      puts "port_arrivals: FAIL no $direction port register of $clock"
      incr failures
    }
    record $clock ${direction}_ports $direction [statistics $union] "every $direction port register"
  }
}

# Read the partitions' clock pins for reference
puts "port_arrivals: partition clock pins"
set partitions [get_cells -quiet * -filter "ref_name == nile_chan"]
if {[llength $partitions] == 0} {
  fail "no partition instance"
}
foreach cell $partitions {
  set pin [get_pins [get_full_name $cell]/clk_smp]
  record clk_smp [get_full_name $cell] pin [list 1 [format %.1f [arrival $pin]] - -] "partition clock pin"
}

close $table
set report [open [file join $out_dir report_$corner.txt] w]
puts $report "Port register clock arrivals of $build_name at $corner, func mode, in ps"
puts $report "Each arrival is midway between early and late, from the clock port edge."
puts $report ""
puts $report [format "%-9s %-22s %-6s %5s %8s %8s %8s  %s" clock set side count mean min max note]
foreach line $lines {
  puts $report $line
}
close $report

if {$failures} {
  puts "port_arrivals: FAIL $failures problems, $build_name $corner"
  exit 1
}
puts "port_arrivals: PASS $build_name $corner"
