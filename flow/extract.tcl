# Extraction of a routed layout

source [file join [file dirname [info script]] common setup.tcl]

# Read the layout from its DEF
set def_file $::env(FLOW_EXTRACT_DEF)
set out_dir [file normalize $::env(FLOW_EXTRACT_OUT)]
read_kit_layout
read_def $def_file

# Set each cut layer's resistance from the kit's via figures
# The figures are given in kilohms, and the extractor takes ohms from the
# technology layers.
set file [open [file join $platform_dir setRC.tcl]]
set vias 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "no via resistance in [file join $platform_dir setRC.tcl]"
}
puts "Extraction: $vias via resistances from the kit"

# Extract once and write the parasitics of every corner
# The kit has one set of RC rules, so every corner takes the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
file mkdir $out_dir
set corners $::env(FLOW_EXTRACT_CORNERS)
write_spef [file join $out_dir [lindex $corners 0].spef]
foreach corner [lrange $corners 1 end] {
  file copy -force [file join $out_dir [lindex $corners 0].spef] [file join $out_dir $corner.spef]
}
puts "Extraction: wrote [join $corners {, }] to $out_dir"
