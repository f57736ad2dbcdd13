# Column derivative register placement

source [file join $flow_dir common scan.tcl]
source [file join $flow_dir $level geometry.tcl]

# Find the middle band and the north end
# The middle band is the gap between the lane 1 and lane 2 clusters and the
# north end lies above the lane 3 cluster, both east of the partitions.
set block [ord::get_db_block]
set edges [column_edges]
set region_west [expr {[dict get $edges block_east] + $block_halo}]
lassign [core_box] core_llx core_lly core_urx core_ury
set middle_box [list $region_west [expr {[dict get $edges gap_south] + $macro_halo}] $core_urx \
  [expr {[dict get $edges gap_north] - $macro_halo}]]
set north_box [list $region_west [expr {[dict get $edges array_north] + $macro_halo}] $core_urx $core_ury]

# Sort the top's registers into the middle band and the north end
# The steering flops, frame control, the bank port registers, the read
# control and the sample side of the table handshake belong to the middle
# band, since the bank write passes through all of them in one cycle. The
# trigger's input flop, the APB register file and the APB side of the
# handshake belong to the north end, by their pins. Clock gates stay free,
# because the tree stage places them by their banks and roots.
set middle_registers {}
set north_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_regs.* $name] || [string match u_apb_reset.* $name] || [string match u_ingress.trigger* $name]} {
    lappend north_registers $inst
  } elseif {[string match u_handshake.* $name]} {
    if {[clock_root [$inst findITerm CLK]] eq "apb_pclk"} {
      lappend north_registers $inst
    } else {
      lappend middle_registers $inst
    }
  } elseif {[string match u_steer.* $name] || [string match u_frame.* $name] || [string match u_linebuf.* $name]} {
    lappend middle_registers $inst
  } elseif {[string match u_readout.* $name] && ![string match *out_data* $name] && ![string match *skid_data* $name]} {
    lappend middle_registers $inst
  }
}

# Squeeze a group's placement into a box, keeping the order of its registers
# Each register keeps its place across within the box, and the group's span
# along the column is scaled into the box's height.
proc squeeze_registers {label registers box} {
  lassign $box x1 y1 x2 y2
  set ys [lmap inst $registers {microns [lindex [$inst getLocation] 1]}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set span [expr {max($high - $low, 1.0)}]
  foreach inst $registers y $ys {
    lassign [master_size [[$inst getMaster] getName]] width height
    set x [expr {min(max([microns [lindex [$inst getLocation] 0]], $x1), $x2 - $width)}]
    set y [expr {$y1 + ($y - $low) / $span * ($y2 - $y1 - $height)}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
  }
  puts [format "Squeezed %d %s registers from %.1f to %.1f um into %.1f %.1f %.1f %.1f" \
    [llength $registers] $label $low $high $x1 $y1 $x2 $y2]
}

squeeze_registers "middle band" $middle_registers $middle_box
squeeze_registers "north end" $north_registers $north_box

# Place the rest around them, then free them for legalization and repair
global_placement -timing_driven -density $place_density
foreach inst [concat $middle_registers $north_registers] {
  $inst setPlacementStatus PLACED
}
