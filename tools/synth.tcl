# Synthesis with gatesyn

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set sources [setting SYNTH_FILES]
set sdc [setting SYNTH_SDC]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
set stages [setting SYNTH_STAGES]
set threads [setting SYNTH_THREADS 4]
set vt_list [setting SYNTH_VT {LVT RVT SLVT}]
set effort [setting SYNTH_EFFORT medium]
set macros [setting SYNTH_MACROS none]
set keep_modules [setting SYNTH_KEEP none]
set blackboxes [setting SYNTH_BLACKBOXES none]
set parameters [setting SYNTH_PARAMETERS none]

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $reports
puts "synth: $top from [llength $sources] files, Vt $vt_list, effort $effort"

set_thread_count $threads

# Read the slow standard cells, every Vt in the given order
set vt_tags {LVT L RVT R SLVT SL}
foreach vt $vt_list {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the macros last, since their views are in ns and the first library sets the units
if {$macros ne "none"} {
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
if {$macros ne "none"} {
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}
flow_source $platform/setRC.tcl

# Price SLVT leakage up, and time with the sign-off derate
# At the default price SLVT took a fifth of the partition's cells, near the
# specification's quarter. At 0.15 it takes about a tenth, which leaves the
# rest for repair after placement. Without the derate figure the estimate
# leaves out the 5% OCV of the constraints, and at 833 ps every FFT class
# stopped 13 to 43 ps short of the derated clock.
set_layout_estimate -figures {leak_price 0.15 derate 0.05}

# Bar cells that layout can't take
# DFFHQx4 has no scan twin, and the x1p and xp cells are barred by the platform.
# Scan flops go in after the floorplan. Flops come from the first Vt alone, so
# that each has its scan twin in the same library.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7*}
foreach vt [lrange $vt_list 1 end] {
  set tag [dict get $vt_tags $vt]
  set_dont_use [list DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag]
}

# Keep registers as the RTL names them, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
if {$keep_modules ne "none"} {
  set_keep_hierarchy $keep_modules
}
set rtl_options {}
if {$blackboxes ne "none"} {
  foreach module $blackboxes {
    lappend rtl_options -blackbox $module
  }
}
if {$parameters ne "none"} {
  foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
  }
}
read_rtl -top $top {*}$rtl_options {*}$sources

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Build
file delete -force $stages
synthesize -effort $effort -stages $stages

# Report
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record -flat $reports/registers.tsv

# Print the cells of each module
set usage [open $reports/cells.txt]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^=== (.+) ===} $line -> module]} {
    set module [string map {{design hierarchy} total} $module]
    continue
  }
  if {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
    puts [format "synth: %-14s %7d cells %9.1f um2" $module $count $area]
  }
}
close $usage

# Count the threshold mix
set vt_counts {}
foreach tag [dict values $vt_tags] {
  dict set vt_counts $tag 0
}
set cell_total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> tag]} {
    dict incr vt_counts $tag
    incr cell_total
  }
}
set vt_report [open $reports/vt.txt w]
foreach {tag count} $vt_counts {
  set share [expr {$cell_total ? 100.0 * $count / $cell_total : 0.0}]
  puts $vt_report [format "%-3s %8d %6.1f%%" $tag $count $share]
}
close $vt_report
puts "synth: [format %d $cell_total] standard cells, SLVT [dict get $vt_counts SL]"

write_netlist -flat -paths $netlist
puts "synth: wrote $netlist"
