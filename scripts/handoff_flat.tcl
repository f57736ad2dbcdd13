# Port timing of the flat top

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
puts "handoff_flat: nile_idm, mode $mode, corner $corner"

proc require {path} {
  if {![file exists $path]} {
    puts "handoff_flat: FAIL missing $path"
    exit 1
  }
  return $path
}

# Read the cells, the macros and every level's final netlist
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty [require $library]
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  puts "handoff_flat: reading [require $netlist]"
  read_verilog $netlist
}
link_design nile_idm

# Read the top's parasitics, then each partition copy's under its instance
# Keep the coupling caps as read. By default the reader drops each one on a
# partition's port node, which took 1.99 fF off the 5.56 fF that the
# partition's scan_out[3] buffer drives and made flat timing fast.
puts "handoff_flat: parasitics [require $::env(HANDOFF_SPEF)]"
read_spef -keep_capacitive_coupling $::env(HANDOFF_SPEF)
foreach instance $::env(HANDOFF_INSTANCES) {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    puts "handoff_flat: FAIL no cell of $instance was linked"
    exit 1
  }
  puts "handoff_flat: parasitics of $instance [require $::env(HANDOFF_BLOCK_SPEF)]"
  read_spef -keep_capacitive_coupling -path $instance $::env(HANDOFF_BLOCK_SPEF)
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
puts "handoff_flat: constraints [require $::env(HANDOFF_SOURCE_SDC)]"
read_sdc $::env(HANDOFF_SOURCE_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Work in ps
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  puts "handoff_flat: FAIL the session's time unit is not 1 ps"
  exit 1
}
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Swap each driving cell for the slew it gives at the port
# The driving cell adds its delay into the port net on the same edge as the
# wire. The hand-off view leaves the driver to the chip's own timing, so
# the flat session must drive the ports with the same slews and no delay.
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set slews [dict create]
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  foreach min_max {min max} {
    foreach edge {rise fall} {
      dict set slews [get_full_name $port] $min_max $edge [get_property $pin slew_${min_max}_$edge]
    }
  }
}
# Clear the cell through the internal command, since OpenSTA has no command
# that removes a driving cell and a set_input_transition does not override one.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
  set name [get_full_name $port]
  foreach min_max {min max} {
    foreach edge {rise fall} {
      set_input_transition -$min_max -$edge [dict get $slews $name $min_max $edge] $port
    }
  }
}

# Record the table conditions of every port
set arcs [open $::env(HANDOFF_ARCS) w]
puts $arcs [join {mode corner port kind clock edge delay value_ps endpoint clock_slew_ps port_slew_ps load_ff} \t]
foreach port [all_outputs] {
  set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
  puts $arcs [join [list $mode $corner [get_full_name $port] load - - max $load - - - $load] \t]
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach min_max {min max} {
    foreach edge {rise fall} {
      set kind [expr {$name in $clock_names ? "clock_slew" : "slew"}]
      puts $arcs [join [list $mode $corner $name $kind - $edge $min_max [dict get $slews $name $min_max $edge] - - - -] \t]
    }
  }
}

# Measure a path end against the clock port edge
# Setup and hold take the data delay from the port pin and the capture clock
# delay from the clock port, so the input delays drop out.
proc clock_slew {clock min_max} {
  global slews
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  return [dict get $slews $source $min_max rise]
}

proc port_requirement {path_end} {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] arrival]
  set data [expr {[ps [$path_end data_arrival_time]] - $start}]
  set latency [ps [$path_end target_clk_delay]]
  set margin [ps [$path_end margin]]
  if {[$path_end min_max] eq "max"} {
    return [expr {$data - $latency + $margin}]
  }
  return [expr {$latency + $margin - $data}]
}

# Find the worst requirement of each input port
# Several ends are asked for because a path delay end, as on the resets, is
# ranked by its own bound and not by the register's setup.
foreach port $data_inputs {
  set name [get_full_name $port]
  set worst [dict create]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 10 -endpoint_path_count 1] {
      if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
        continue
      }
      set clock [$path_end target_clk]
      if {$clock eq "NULL"} {
        continue
      }
      set kind [dict get {max setup min hold} [$path_end min_max]]
      set key [list $kind [get_name $clock] $edge]
      set value [port_requirement $path_end]
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        set slew [dict get $slews $name [$path_end min_max] $edge]
        dict set worst $key [list $value [get_full_name [$path_end pin]] [clock_slew $clock [$path_end min_max]] $slew]
      }
    }
  }
  dict for {key found} $worst {
    lassign $key kind clock edge
    lassign $found value endpoint clock_slew slew
    puts $arcs [join [list $mode $corner $name $kind $clock $edge [dict get {setup max hold min} $kind] \
      [format %.3f $value] $endpoint [format %.3f $clock_slew] [format %.3f $slew] -] \t]
  }
}

# Stop on an output reached through a macro with a derate of its own
# The views scale every clock-to-output arc by the global derates, which
# would leave such a path optimistic.
foreach master $::env(HANDOFF_DERATED_CELLS) {
  set macros [get_cells -hierarchical -quiet -filter "ref_name == $master" *]
  set pins [get_pins -quiet -of_objects $macros -filter "direction == output"]
  set reached {}
  if {[llength $pins] > 0} {
    foreach path_end [find_timing_paths -through $pins -to [all_outputs] -path_delay min_max \
        -group_path_count 1000 -endpoint_path_count 1] {
      if {![$path_end is_unconstrained]} {
        lappend reached [get_full_name [$path_end pin]]
      }
    }
  }
  puts "handoff_flat: [llength $macros] cells of $master, [llength $pins] output pins, [llength [lsort -unique $reached]] outputs reached"
  if {[llength $reached] > 0} {
    puts "handoff_flat: FAIL outputs reached through $master: [lsort -unique $reached]"
    exit 1
  }
}

# Find the slowest and fastest clock-to-output of each output port
# Paths that start at an input port are feedthroughs and are left out.
set input_names [lmap port [all_inputs] {get_full_name $port}]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
  set worst [dict create]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 10 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained]} {
        continue
      }
      if {[get_full_name [get_property $path_end startpoint]] in $input_names} {
        continue
      }
      set clock [get_property $path_end startpoint_clock]
      if {$clock eq "" || $clock eq "NULL"} {
        continue
      }
      set min_max [$path_end min_max]
      set value [expr {[ps [$path_end data_arrival_time]] - [ps [lindex [$clock waveform] 0]]}]
      set key [list [get_name $clock] $edge $min_max]
      if {![dict exists $worst $key] || ($min_max eq "max" ? $value > [lindex [dict get $worst $key] 0] \
          : $value < [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $value [get_full_name [get_property $path_end startpoint]] [clock_slew $clock $min_max]]
      }
    }
  }
  dict for {key found} $worst {
    lassign $key clock edge min_max
    lassign $found value startpoint clock_slew
    puts $arcs [join [list $mode $corner $name clock_to_output $clock $edge $min_max \
      [format %.3f $value] $startpoint [format %.3f $clock_slew] - [format %.3f $load]] \t]
  }
}
# Find the earliest and latest clock arrival at the registers of each port
# The latency report gives them per port edge and register edge, with the
# macros and every partition copy's registers among the sinks. The view's
# clock tree path arc of a port edge stands for the earliest or latest over
# both register edges.
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 3
  set text [sta::redirect_string_end]
  set latest [dict create]
  set edge ""
  set sinks {}
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
      set sinks {}
    } elseif {[regexp {network latency (\S+)$} $line -> pin]} {
      lappend sinks $pin
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      if {$edge eq "" || [llength $sinks] != 2} {
        puts "handoff_flat: FAIL unread clock latency of [get_name $clock]"
        puts $text
        exit 1
      }
      foreach min_max {min max} value [list $early $late] sink $sinks {
        set key [list $edge $min_max]
        if {![dict exists $latest $key] || ($min_max eq "max" ? $value > [lindex [dict get $latest $key] 0] \
            : $value < [lindex [dict get $latest $key] 0])} {
          dict set latest $key [list $value $sink]
        }
      }
    }
  }
  if {[dict size $latest] != 4} {
    puts "handoff_flat: FAIL clock latency of [get_name $clock] found for [dict keys $latest] only"
    exit 1
  }
  dict for {key found} $latest {
    lassign $key edge min_max
    lassign $found value sink
    set slew [dict get $slews $port $min_max $edge]
    puts $arcs [join [list $mode $corner $port clock_tree_path [get_name $clock] $edge $min_max \
      [format %.3f $value] $sink [format %.3f $slew] - -] \t]
  }
  puts "handoff_flat: [get_name $clock] at $port, latency [lindex [dict get $latest {rise min}] 0] to\
    [lindex [dict get $latest {rise max}] 0] ps"

  # Find the shortest period that the paths between registers allow
  set period [ps [sta::find_clk_min_period $clock 0]]
  puts $arcs [join [list $mode $corner $port minimum_period [get_name $clock] rise max \
    [format %.3f $period] - - - -] \t]
  puts "handoff_flat: [get_name $clock] minimum period [format %.1f $period] ps"
}
close $arcs
puts "handoff_flat: PASS arcs in $::env(HANDOFF_ARCS)"
