# Idle power of one section, from the window's VCD

set section $::env(IDLE_SECTION)
set top $::env(IDLE_TOP)
set out_dir $::env(IDLE_OUT)
set partitions $::env(IDLE_PARTITIONS)
set_thread_count $::env(IDLE_THREADS)
puts "idle_power: section $section of $top"

proc require {path} {
  if {![file exists $path]} {
    puts "idle_power: FAIL missing $path"
    exit 1
  }
  return $path
}

# Read the typical cells and banks
foreach liberty $::env(IDLE_LIBERTY) {
  read_liberty [require $liberty]
}

# Link the top alone with the partition's view, or flat with its netlist
if {$section eq "top"} {
  read_liberty [require $::env(IDLE_PARTITION_LIBERTY)]
} else {
  read_verilog [require $::env(IDLE_PARTITION_NETLIST)]
}
read_verilog [require $::env(IDLE_TOP_NETLIST)]
link_design $top

# Read the top's parasitics, and in the flat section each partition copy's
read_spef [require $::env(IDLE_TOP_SPEF)]
if {$section eq "flat"} {
  foreach instance $partitions {
    read_spef -path $instance [require $::env(IDLE_PARTITION_SPEF)]
    if {[llength [get_cells -quiet $instance/*]] == 0} {
      puts "idle_power: FAIL no cell of $instance was linked"
      exit 1
    }
  }
}
report_parasitic_annotation

# Clock the design as the window ran it
# The kit's Liberty counts time in picoseconds, so the periods are given in ns
# units explicitly.
set_cmd_units -time ns
create_clock -name clk_smp -period $::env(IDLE_CLOCK_PERIOD) [get_ports clk_smp]
create_clock -name apb_pclk -period 10 [get_ports apb_pclk]
set_propagated_clock [all_clocks]

# Take the activity of every net and pin that the window names
read_vcd -nets -scope $::env(IDLE_SCOPE) [require $::env(IDLE_VCD)]
report_activity_annotation > [file join $out_dir annotation.txt]
report_activity_annotation -report_unannotated > [file join $out_dir unannotated.txt]

# Report by group, and the partition copies one by one
report_power -digits 6 -format json > [file join $out_dir groups.json]
report_power -digits 4 > [file join $out_dir power.rpt]
report_power -instances [get_cells $partitions] -digits 6 -format json > [file join $out_dir partitions.json]
report_power -instances [get_cells *] -highest_power_instances 40 -digits 4 > [file join $out_dir highest.rpt]

# Report the spare cells and their ties one by one
set spares [get_cells -quiet -hierarchical spare_*]
puts "idle_power: [llength $spares] spare cells"
if {[llength $spares] > 0} {
  report_power -instances $spares -digits 6 -format json > [file join $out_dir spares.json]
} else {
  set stream [open [file join $out_dir spares.json] w]
  puts $stream {[]}
  close $stream
}
puts "idle_power: section done"
