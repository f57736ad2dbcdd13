# Baseline timing of routed layouts

set level $::env(BASELINE_LEVEL)
set top $::env(BASELINE_TOP)
set corner $::env(BASELINE_CORNER)
set out_dir $::env(BASELINE_OUT)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(BASELINE_THREADS)] ? $::env(BASELINE_THREADS) : 4}]
puts "baseline_timing: $level ($top), corner $corner"

proc require {path} {
  if {![file exists $path]} {
    puts "baseline_timing: FAIL missing $path"
    exit 1
  }
  return $path
}

# Read the kit's cells and the macros' typical views
# The sequential files come from the sign-off run where it kept its own copy,
# so that the clock gate arcs are read as sign-off read them.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set seq_dir [expr {[info exists ::env(BASELINE_SEQ_DIR)] ? $::env(BASELINE_SEQ_DIR) : $lib_dir}]
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {RVT LVT SLVT} {
    set pattern asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*
    set found [lsort [glob -nocomplain [file join $seq_dir $pattern]]]
    if {$group ne "SEQ" || [llength $found] == 0} {
      set found [lsort [glob [file join $lib_dir $pattern]]]
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty [require [file join $lib_dir $macro.lib]]
}
if {[info exists ::env(BASELINE_BLOCK_LIB)]} {
  puts "baseline_timing: partition view [require $::env(BASELINE_BLOCK_LIB)]"
  read_liberty $::env(BASELINE_BLOCK_LIB)
}

# Link the netlists
foreach netlist $::env(BASELINE_NETLISTS) {
  puts "baseline_timing: reading [require $netlist]"
  read_verilog $netlist
}
link_design $top

# Read the parasitics, the partition copies under their instances
set instances [expr {[info exists ::env(BASELINE_INSTANCES)] ? $::env(BASELINE_INSTANCES) : {}}]
proc read_parasitics {} {
  puts "baseline_timing: parasitics [require $::env(BASELINE_SPEF)]"
  read_spef $::env(BASELINE_SPEF)
  foreach instance $::instances {
    puts "baseline_timing: parasitics of $instance [require $::env(BASELINE_BLOCK_SPEF)]"
    read_spef -path $instance $::env(BASELINE_BLOCK_SPEF)
  }
}
read_parasitics

# Read the functional constraints with the tree marked as built
set ::clock_tree_built 1
puts "baseline_timing: constraints [require $::env(BASELINE_SDC)]"
read_sdc $::env(BASELINE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, as sign-off does
# The port budgets ask the timer for clock arrivals while the constraints are
# read, and nets reduced then keep that model until the parasitics are reread.
read_parasitics
report_parasitic_annotation

foreach instance $instances {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    puts "baseline_timing: FAIL no cell of $instance was linked"
    exit 1
  }
}

# Split a setup path into its parts, in ps
# The timer's property lookup refuses some path points, so the points' own
# methods are used, which give seconds.
proc path_parts {path_end} {
  set ps 1e12
  set points [$path_end points]
  set start_pin [[lindex $points 0] pin]
  set first [expr {[[lindex $points 0] arrival] * $ps}]
  set arrival [expr {[[lindex $points end] arrival] * $ps}]
  set cells {}
  foreach point [lrange $points 1 end-1] {
    set pin [$point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set launch [expr {[$path_end source_clk_latency] * $ps}]
  if {![get_property $start_pin is_port]} {
    set clock_pins [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_clock == 1"]
    set clock_pin [lindex $clock_pins 0]
    foreach pin $clock_pins {
      if {[get_name $pin] eq "rclk"} {
        set clock_pin $pin
      }
    }
    set launch [get_property $clock_pin arrival_max_rise]
  }
  set capture [expr {[$path_end target_clk_delay] * $ps}]
  set crpr [expr {[$path_end check_crpr] * $ps}]
  set setup [expr {[$path_end margin] * $ps}]
  set required [expr {[$path_end data_required_time] * $ps}]
  set edge [expr {[$path_end target_clk_time] * $ps}]
  set uncertainty [expr {$edge + $capture + $crpr - $setup - $required}]
  return [dict create depth [llength [lsort -unique $cells]] skew [expr {$capture + $crpr - $launch}] launch [expr {$first - $launch}] \
    logic [expr {$arrival - $first}] setup $setup uncertainty $uncertainty]
}

# Name the kind of path
# The rules go from the specific to the general, and the first that matches wins.
proc path_class {start end start_clock end_clock} {
  set local_start [regsub {^u_chan[0-3]/} $start {}]
  set local_end [regsub {^u_chan[0-3]/} $end {}]
  set start_chan [regexp {^u_chan[0-3]/} $start]
  set end_chan [regexp {^u_chan[0-3]/} $end]

  if {$start_clock ne $end_clock || "apb_pclk" in [list $start_clock $end_clock]} {
    return "APB and crossings"
  }
  if {[string match u_handshake.* $local_start] || [string match u_handshake.* $local_end]} {
    return "APB and crossings"
  }
  if {[regexp {^out_ready} $start]} {
    return "out_ready into u_frame/u_readout"
  }
  if {$start_chan && !$end_chan && [string match u_steer.* $end]} {
    return "pixel hop"
  }
  if {[string match u_coef_ram.u_macro* $local_start]} {
    return "coefficient SRAM read into window multiply"
  }
  if {[string match u_bin_ram.u_macro* $local_start]} {
    return "bin lookup"
  }
  if {[regexp {^u_fft\.u_twiddle_(\d)\.(re_cosine|im_sine|re_sine|im_cosine)} $local_end -> stage]} {
    return "twiddle multiply"
  }
  if {[regexp {^u_fft\.u_twiddle_(\d)\.out_(re|im)} $local_end -> stage]} {
    return "twiddle combine"
  }
  if {[regexp {^u_fft\.u_(butterfly|delay)_(\d)\.} $local_end -> unit stage]} {
    set delay [dict get {1 128 2 64 3 32 4 16 5 8 6 4 7 2 8 1} $stage]
    set store [expr {$stage <= 3 ? "SRAM" : "flops"}]
    if {$unit eq "butterfly"} {
      return "butterfly $stage outputs (delay $delay, $store)"
    }
    return "butterfly $stage feedback through delay $delay ($store)"
  }
  if {[string match u_capture.* $local_end]} {
    return "window multiply"
  }
  if {[regexp {^u_power\.(re|im)_square} $local_end]} {
    return "power (square)"
  }
  if {[string match u_power.power_q* $local_end]} {
    return "power (sum)"
  }
  if {[regexp {^u_bins\.(gain|offset|pix_value|pix_index)} $local_end]} {
    return "bin gain and offset"
  }
  if {[string match u_linebuf.* $end] && !$start_chan} {
    if {[string match *u_macro* $start]} {
      return "read mux"
    }
    return "bank write"
  }
  if {[string match u_linebuf.*u_macro* $start] || [string match u_readout.* $end]} {
    return "read mux"
  }
  if {[llength [get_ports -quiet $start]] > 0} {
    return "input ports"
  }
  if {[llength [get_ports -quiet $end]] > 0} {
    return "output ports"
  }
  return "other"
}

proc open_table {name} {
  set channel [open [file join $::out_dir $name] w]
  puts $channel "# generated by scripts/baseline_timing.tcl"
  return $channel
}

proc unit_of {name} {
  set prefix ""
  regexp {^(u_chan[0-3]/)(.*)$} $name -> prefix name
  if {[llength [get_ports -quiet $name]] > 0} {
    return "${prefix}port"
  }
  return $prefix[lindex [split $name .] 0]
}

# Write every failing setup endpoint
set checks [expr {[info exists ::env(BASELINE_CHECKS)] ? $::env(BASELINE_CHECKS) : {setup hold}}]
set summary [open_table summary.tsv]
puts $summary "level\tcorner\tcheck\tworst_ps\ttns_ps\tfailing\tstartpoint\tendpoint"
if {"setup" in $checks} {
  puts "baseline_timing: collecting failing setup endpoints"
  set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set table [open_table setup_endpoints.tsv]
  puts $table "class\tunit\tslack_ps\tstartpoint\tendpoint\tdepth\tskew_ps\tlaunch_ps\tlogic_ps\tsetup_ps\tuncertainty_ps"
  set tns 0.0
  set classes [dict create]
  foreach path_end $failing {
    set slack [expr {[$path_end slack] * 1e12}]
    set tns [expr {$tns + $slack}]
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    set start_clock [get_name [$path_end startpoint_clock]]
    set end_clock [get_name [$path_end endpoint_clock]]
    set class [path_class $start $end $start_clock $end_clock]
    set parts [path_parts $path_end]
    set row [list [unit_of $end] [format %.1f $slack] $start $end [dict get $parts depth] \
      {*}[lmap key {skew launch logic setup uncertainty} {format %.1f [dict get $parts $key]}]]
    puts $table [join [list $class {*}$row] \t]

    # Keep the first, and so the worst, path of each class
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $row]
    }
    dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
  }
  close $table

  set table [open_table setup_classes.tsv]
  puts $table "class\tendpoints\tunit\tslack_ps\tstartpoint\tendpoint\tdepth\tskew_ps\tlaunch_ps\tlogic_ps\tsetup_ps\tuncertainty_ps"
  dict for {class entry} $classes {
    lassign $entry count row
    puts $table [join [list $class $count {*}$row] \t]
  }
  close $table
  set count [llength $failing]
  set worst_path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set worst [expr {[$worst_path slack] * 1e12}]
  set worst_start [get_full_name [$worst_path startpoint]]
  set worst_end [get_full_name [$worst_path endpoint]]
  puts $summary [join [list $level $corner setup [format %.1f $worst] [format %.1f $tns] $count $worst_start $worst_end] \t]
  puts [format "baseline_timing: setup %s %s worst %.1f ps, TNS %.1f ps, %d failing endpoints" $level $corner $worst $tns $count]

  # Keep the timer's own reports
  puts "baseline_timing: writing setup reports"
  report_checks -path_delay max -slack_max 0 -group_path_count [expr {max($count, 1)}] -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [file join $out_dir setup.rpt]
  report_wns -digits 1 > [file join $out_dir setup_wns.rpt]
  report_tns -digits 1 >> [file join $out_dir setup_wns.rpt]
}

# Worst hold at this corner
if {"hold" in $checks} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set count [llength $paths]
  if {$count == 0} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  }
  set path [lindex $paths 0]
  set worst [expr {[$path slack] * 1e12}]
  set worst_start [get_full_name [$path startpoint]]
  set worst_end [get_full_name [$path endpoint]]
  puts $summary [join [list $level $corner hold [format %.1f $worst] - $count $worst_start $worst_end] \t]
  puts [format "baseline_timing: hold %s %s worst %.1f ps, %d failing endpoints, %s to %s" \
    $level $corner $worst $count $worst_start $worst_end]
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > [file join $out_dir hold.rpt]
}
close $summary

# Clock arrival at each SRAM against its own flops
if {[info exists ::env(BASELINE_SRAM_CLOCKS)]} {
  puts "baseline_timing: SRAM clock arrivals"
  proc clock_arrivals {pins} {
    set values {}
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match fake* [get_property $cell ref_name]]} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        set arrival [get_property $clock_pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < 1e6} {
          lappend values $arrival
        }
      }
    }
    if {[llength $values] == 0} {
      return {0 - - -}
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] \
      [format %.1f [expr {$sum / [llength $values]}]] [format %.1f [tcl::mathfunc::max {*}$values]]]
  }
  set table [open_table sram_clocks.tsv]
  puts $table "macro\tclock_pin\tarrival_ps\tfeeding_flops\tfeeding_min\tfeeding_mean\tfeeding_max\tfed_flops\tfed_min\tfed_mean\tfed_max"
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
    set name [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set fed [clock_arrivals [get_fanout -from $outputs -flat -endpoints_only]]

    # Split a two-port macro's inputs by port
    set sides [dict create clk {} wclk {} rclk {}]
    foreach pin $inputs {
      set pin_name [get_name $pin]
      if {$pin_name in {clk wclk rclk}} {
        continue
      }
      if {[get_property $cell ref_name] in {fakeram7_256x32 fakeram7_128x64}} {
        dict lappend sides clk $pin
      } elseif {[string match r* $pin_name]} {
        dict lappend sides rclk $pin
      } else {
        dict lappend sides wclk $pin
      }
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set pin_name [get_name $clock_pin]
      set feeding [clock_arrivals [get_fanin -to [dict get $sides $pin_name] -flat -startpoints_only]]
      set row [list $name $pin_name [format %.1f [get_property $clock_pin arrival_max_rise]] {*}$feeding]
      if {$pin_name eq "wclk"} {
        lappend row - - - -
      } else {
        lappend row {*}$fed
      }
      puts $table [join $row \t]
    }
  }
  close $table
}

puts "baseline_timing: done $level $corner"
