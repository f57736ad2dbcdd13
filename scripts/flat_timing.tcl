# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
puts "flat_timing: $top, mode $mode, corner $corner"

# Stop on any missing input
proc require {path} {
  if {![file exists $path]} {
    puts "flat_timing: FAIL missing $path"
    exit 1
  }
  return $path
}

# Read the kit's cells and the macros' typical views
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]]] 0]
  }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty [require [file join $lib_dir $macro.lib]]
}

# Link every level's final netlist
foreach netlist $::env(FLAT_NETLISTS) {
  puts "flat_timing: reading [require $netlist]"
  read_verilog $netlist
}
link_design $top

# Read the top's parasitics, then each partition copy's under its instance
puts "flat_timing: parasitics [require $::env(FLAT_SPEF)]"
read_spef $::env(FLAT_SPEF)
set instances {}
if {[info exists ::env(FLAT_INSTANCES)]} {
  set instances $::env(FLAT_INSTANCES)
}
foreach instance $instances {
  puts "flat_timing: parasitics of $instance [require $::env(FLAT_BLOCK_SPEF)]"
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Read the mode's constraints, from the project root as sign-off does
# The port budgets count from the mean arrival of the built tree, which the
# constraints only take once the tree is marked as built.
set ::clock_tree_built 1
puts "flat_timing: constraints [require $::env(FLAT_SDC)]"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the partition's SRAMs as its own constraints do
# The top's constraints name only the line-buffer macros, since the partition
# is a timing view there, so a flat session would read the partition's SRAMs
# at the 5% of plain cells.
set partition_srams [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
if {[llength $partition_srams] > 0} {
  set_timing_derate -early 0.90 -cell_delay $partition_srams
  set_timing_derate -late 1.10 -cell_delay $partition_srams
}
report_parasitic_annotation

# Stop where the flat session holds no flop of a partition copy
foreach instance $instances {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    puts "flat_timing: FAIL no cell of $instance was linked"
    exit 1
  }
}

# The clock tree script shares this session
if {[info exists flat_load_only]} {
  return
}

# Judge each asked check
set checks [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : {setup hold}}]

# Hold may have to keep a margin above zero
set floors [dict create setup 0.0 hold 0.0]
if {[info exists ::env(FLAT_HOLD_FLOOR)] && $::env(FLAT_HOLD_FLOOR) ne ""} {
  dict set floors hold $::env(FLAT_HOLD_FLOOR)
}
set failures 0
set summary [open [file join $out_dir summary.tsv] w]
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "flat_timing: FAIL no $check path was found"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set floor [dict get $floors $check]
  set verdict [expr {$slack >= $floor ? "pass" : "FAIL"}]
  if {$slack < $floor} {
    incr failures
  }
  set endpoints [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "flat_timing: %s %s %s slack %.1f ps (at least %.1f), %d failing endpoints, %s to %s" \
    $verdict $check $corner $slack $floor $endpoints $start $end]
  puts $summary [join [list $mode $corner $check $slack $endpoints $start $end] \t]

  # Keep the worst paths
  report_checks -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > [file join $out_dir ${check}.rpt]
}
close $summary

if {$failures > 0} {
  puts "flat_timing: FAIL $top $mode $corner"
  exit 1
}
puts "flat_timing: PASS $top $mode $corner"
