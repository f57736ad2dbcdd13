# Partition floorplan

# Add up the cell and macro area
# Each flop counts at the area of its scan twin, which replaces it after the
# floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the core inside the released outline
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_area [expr {$core_width * $core_height}]
puts "Partition size"
puts [format "  cells (flops as scan flops)  %9.1f um2" $cell_area]
puts [format "  macros                       %9.1f um2" $macro_area]
puts [format "  core %.3f x %.3f um, %.1f um2, utilization %.1f%% against %.0f%% planned" \
  $core_width $core_height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $target_utilization}]]
puts [format "  die  %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks

# Place the SRAMs along the south edge in data-flow order
# The coefficient table sits at the west beside the capture logic and the bin
# table at the east beside the pixel flops. The delay SRAMs follow in
# butterfly order with their pins east, toward the butterfly that reads them.
# The gaps leave the same free width for logic after each pin keep-out.
puts "Macros"
set west_to_east {
  fakeram7_256x32    MY
  fakeregfile_128x64 MY
  fakeregfile_64x64  MY
  fakeregfile_32x46  MY
  fakeram7_128x64    R0
}
lassign [core_box] core_llx core_lly core_urx core_ury
set macro_width 0.0
set keepouts 0
foreach {master orientation} $west_to_east {
  set macro_width [expr {$macro_width + [lindex [master_size $master] 0]}]
  incr keepouts
}
set gaps [expr {[llength $west_to_east] / 2 - 1}]
set logic_gap [expr {($core_width - $macro_width - $keepouts * $macro_pin_keepout) / $gaps}]
if {$logic_gap < $macro_halo} {
  error "no room between the SRAMs: $logic_gap um of logic per gap"
}
set x $core_llx
foreach {master orientation} $west_to_east {
  set width [lindex [master_size $master] 0]
  if {$orientation eq "R0"} {
    set x [expr {$core_urx - $width}]
  }
  place_macro_corner [macro_of $master] $x $core_lly $orientation
  set x [expr {$x + $width + $macro_pin_keepout + $logic_gap}]
}
block_macro_pin_edges $macro_pin_keepout

# Put the clock pin at the middle of the north edge
# The run enable and reset go beside it, since both feed the clock gates.
lassign [die_box] die_llx die_lly die_urx die_ury
set middle [expr {($die_llx + $die_urx) / 2.0}]
place_pin -pin_name clk_smp -layer $pin_layer_vertical -location [list $middle $die_ury] -force_to_die_boundary
set_io_pin_constraint -pin_names {ctl_run rst_smp_n} \
  -region top:[expr {$middle - 6.0}]-[expr {$middle + 6.0}]

# Put the samples on the west edge above the coefficient table
lassign [inst_box [macro_of fakeram7_256x32]] llx lly urx ury
set_io_pin_constraint -pin_names [get_ports {smp_data* smp_period}] \
  -region left:[expr {$ury + $macro_halo}]-[expr {$core_ury - 1.0}]

# Put the pixels and the table port on the east edge above the bin table
lassign [inst_box [macro_of fakeram7_128x64]] llx lly urx ury
set_io_pin_constraint -pin_names [get_ports {pix_* mem_*}] \
  -region right:[expr {$ury + $macro_halo}]-[expr {$core_ury - 1.0}]

# Spread the scan ports over the south edge between the SRAMs
# Chain i takes the i-th stripe of flops from the west, so its two ports sit
# side by side in that order. The enables go in the middle.
set scan_pins {}
set chain_count [lindex $scan_chains 2]
for {set i 0} {$i < $chain_count} {incr i} {
  lappend scan_pins "scan_in\[$i\]" "scan_out\[$i\]"
  if {$i == $chain_count / 2 - 1} {
    lappend scan_pins scan_en test_mode
  }
}
spread_pins $scan_pins [free_stretches bottom $macro_halo] bottom $pin_layer_vertical

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Fix the two clock gates just below the clock pin
puts "Clock entry"
set offset -1.5
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set width [microns [[$inst getMaster] getWidth]]
  fix_cell_near $inst [expr {$middle + $offset - ($offset < 0 ? $width : 0)}] [expr {$core_ury - 1.35}]
  set offset [expr {-$offset}]
}
