# Final layout files

# Write the final layout, its netlists and what the level adds
proc write_final {} {
  global level flow_dir
  set final_dir [file normalize $::env(FLOW_FINAL)]
  file mkdir $final_dir
  write_db [file join $final_dir $level.odb]
  write_def [file join $final_dir $level.def]
  write_verilog [file join $final_dir $level.v]
  write_verilog -include_pwr_gnd [file join $final_dir $level.pg.v]
  if {[file exists [file join $flow_dir $level final.tcl]]} {
    uplevel #0 [list set final_dir $final_dir]
    uplevel #0 [list source [file join $flow_dir $level final.tcl]]
  }
}
