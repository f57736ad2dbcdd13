# Stage set-up

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set level $::env(FLOW_LEVEL)
set results_dir [file normalize $::env(FLOW_RESULTS)]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
file mkdir $results_dir

source [file join $flow_dir $level settings.tcl]
set_thread_count $::env(FLOW_THREADS)

# Read the technology, cell and macro views
proc read_kit {} {
  read_kit_layout
  read_kit_timing
}

proc read_kit_layout {} {
  global platform_dir macro_masters
  set lef_dir [file join $platform_dir lef]
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach master $macro_masters {
    read_lef [file join $lef_dir $master.lef]
  }
  foreach {lef lib} [block_views] {
    read_lef $lef
  }
}

proc read_kit_timing {} {
  global platform_dir macro_masters
  set corners [flow_corners]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope {}
    if {[llength $corners] > 1} {
      set scope [list -corner $corner]
    }
    foreach lib [kit_libraries $corner] {
      read_liberty {*}$scope $lib
    }
    foreach {lef lib} [block_views] {
      read_liberty {*}$scope [block_library $lib $corner]
    }
  }
}

# Name the corners of the session, the slow one first
proc flow_corners {} {
  if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    return $::env(FLOW_CORNERS)
  }
  if {[info exists ::env(FLOW_CORNER)]} {
    return [list $::env(FLOW_CORNER)]
  }
  return SS
}

# List the kit's Liberty files of one corner, macros last
# The fast corner ships two releases of some groups, so the first is taken in
# every corner. The macros have a typical view only, which serves every corner.
proc kit_libraries {corner} {
  global platform_dir macro_masters
  set lib_dir [file join $platform_dir lib NLDM]
  set libs {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavor {RVT LVT SLVT} {
      lappend libs [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]]] 0]
    }
  }
  foreach master $macro_masters {
    lappend libs [file join $lib_dir $master.lib]
  }
  return $libs
}

# Name a hardened block's timing view of one corner
# The view's name holds %s where the corner goes, in lower case.
proc block_library {pattern corner} {
  if {[string first %s $pattern] < 0} {
    return $pattern
  }
  return [format $pattern [string tolower $corner]]
}

# List the abstract and timing view of each hardened block
proc block_views {} {
  if {![info exists ::env(FLOW_BLOCK_VIEWS)]} {
    return {}
  }
  return $::env(FLOW_BLOCK_VIEWS)
}

# Read the constraints and the wire model
proc read_constraints {} {
  global platform_dir vt_dont_use

  # Stop on a constraint that matches nothing
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error $message
  }
  if {[regexp {not found} $output]} {
    error "a constraint in $::env(FLOW_SDC) matches nothing"
  }
  source [file join $platform_dir setRC.tcl]

  # Estimate clock wires on M5, where the clock layer rule puts them
  set_wire_rc -clock -layer M5
  set_dont_use [concat $vt_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]
}

# Connect the supply pins of every cell, new ones too
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc load_stage {name} {
  global results_dir
  puts "Loading $name"
  read_kit
  read_db [file join $results_dir $name.odb]
  read_constraints
}

proc save_stage {name} {
  global results_dir
  puts "Writing $name"
  write_db [file join $results_dir $name.odb]
  write_def [file join $results_dir $name.def]
}

# Round to a grid from the die origin
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Run a hook named by the environment, for tool-specific commands
proc run_hook {stage} {
  set name FLOW_HOOK_[string toupper $stage]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "Running hook $::env($name)"
    uplevel #0 [list source $::env($name)]
  }
}
