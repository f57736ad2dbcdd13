# Placed setup by class of path

source [file join [file dirname [file normalize [info script]]] .. flow common setup.tcl]
set stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "7_global_place"}]
set out [file normalize $::env(PLACED_CLASSES_OUT)]
puts "placed_classes: $level from $stage"
load_stage $stage
estimate_parasitics -placement

# Name each class by where its paths start and end
# The pixel hop is counted for each partition, since their distances to the
# steering flops differ.
set classes {}
foreach index {0 1 2 3} {
  lappend classes "pixel hop from u_chan$index" [list -from [get_pins u_chan$index/pix_*] -to [get_cells u_steer.*]]
}
lappend classes \
  "bank write" [list -to [get_pins -of_objects [get_cells u_linebuf.bank*u_macro] -filter "direction == input"]] \
  "read mux and output flops" [list -from [get_cells u_linebuf.bank*u_macro] -to [get_cells u_readout.*]] \
  "read control" [list -from [get_cells u_readout.*] -to [get_cells u_readout.*]] \
  "frame control" [list -to [get_cells u_frame.*]] \
  "trigger" [list -from [concat [get_ports trig_event] [get_cells u_ingress.trigger*]]] \
  "APB side" [list -to [get_cells u_regs.*]] \
  "table handshake" [list -to [concat [get_cells u_handshake.*] [get_pins u_chan*/mem_*]]] \
  "sample inputs" [list -from [get_ports smp_*]] \
  "samples into the partitions" [list -to [get_pins u_chan*/smp_*]] \
  "out_ ports" [list -to [get_ports out_*]] \
  "out_ready" [list -from [get_ports out_ready]] \
  "every path" {}

# Report the worst path of each class
set table [open $out w]
puts $table "# Placed setup at SS by class, written by scripts/placed_classes.tcl from $stage"
puts $table "class\tslack_ps\tstartpoint\tendpoint"
set worst {}
foreach {label arguments} $classes {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "placed_classes: FAIL no path in class $label"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table [join [list $label [format %.1f $slack] $start $end] \t]
  puts [format "placed_classes: %-30s %8.1f ps  %s -> %s" $label $slack $start $end]
}
close $table
report_worst_slack -max -digits 1
