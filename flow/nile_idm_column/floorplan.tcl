# Column derivative floorplan

# Size the die from the partition and the bank columns
# The four partitions stand in one column with channels between them and the
# edge ring on the west, south and north. East of them the top region holds
# two bank columns, each with its pin keep-out, and shares of free width: one
# west of the first column, one between the columns and two at the east edge.
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster $block_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
lassign [master_size fakeregfile_128x64] bank_width bank_height
set core_height [expr {2 * $edge_ring + 4 * $partition_height + 3 * $channel_width}]
set die_height [snap_near [expr {$core_height + 2 * $core_margin_y}] 0.27]
set region_width [expr {$bank_columns * ($bank_width + $macro_pin_keepout) + ($bank_columns + 2) * $bank_share}]
set die_width [snap_near [expr {2 * $core_margin_x + $edge_ring + $partition_width + $block_halo + $region_width}] 0.432]
puts "Column size"
puts [format "  partition %.3f x %.3f um" $partition_width $partition_height]
puts [format "  height %.2f = 2 x %.2f margin + 2 x %.1f ring + 4 x %.2f partition + 3 x %.1f channel" \
  $die_height $core_margin_y $edge_ring $partition_height $channel_width]
puts [format "  width  %.3f = 2 x %.3f margin + %.1f ring + %.3f partition + %.1f halo + %.2f top region" \
  $die_width $core_margin_x $edge_ring $partition_width $block_halo $region_width]
puts [format "  area   %.0f um2" [expr {$die_width * $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks
lassign [core_box] core_llx core_lly core_urx core_ury
lassign [die_box] die_llx die_lly die_urx die_ury

# Place the partitions in one column, south to north
# As in the 1.6:1 top, a mirrored copy is shifted off the M4 grid by twice
# the track offset less its height, which puts its mirrored pins on tracks.
# Each corner is snapped down, so no channel grows past its width.
puts "Partitions"
lassign [layer_grid [[ord::get_db_tech] findLayer M4]] m4_pitch m4_offset
set mirror_shift [expr {fmod(2 * $m4_offset - fmod($partition_height, $m4_pitch) + 2 * $m4_pitch, $m4_pitch)}]
set west [snap_near [expr {$core_llx + $edge_ring}] 0.432]
set y [snap_near [expr {$core_lly + $edge_ring}] $m4_pitch]
set channels {}
foreach {name orientation} {u_chan0 R0 u_chan1 MX u_chan2 R0 u_chan3 MX} {
  if {$name ne "u_chan0"} {
    set target [expr {$previous_north + $channel_width}]
    if {$orientation eq "MX"} {
      set y [expr {[snap_down [expr {$target - $mirror_shift}] $m4_pitch] + $mirror_shift}]
    } else {
      set y [snap_down $target $m4_pitch]
    }
    lappend channels [list $previous_north $y]
  }
  place_macro -macro_name $name -location [list $west $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "  %-8s %-3s at %8.3f %8.3f" $name $orientation $west $y]
  set previous_north [expr {$y + $partition_height}]
}
foreach channel $channels {
  puts [format "  channel from %.3f to %.3f, %.3f um" {*}$channel [expr {[lindex $channel 1] - [lindex $channel 0]}]]
}
set block_east [expr {$west + $partition_width}]
set region_west [expr {$block_east + $block_halo}]
lassign [lindex $channels 1] middle_south middle_north
set middle [expr {($middle_south + $middle_north) / 2.0}]

# Place the banks in two columns of eight
# Output lane i reads banks i, 4+i, 8+i and 12+i, which form a 2 by 2 cluster:
# the west column holds i and 4+i, the east column 8+i and 12+i. Lanes 0 and
# 1 stand below the second channel and lanes 2 and 3 above it, with a gap at
# the middle for the logic that writes every bank. All pins face west.
puts "Banks"
set row_pitch [expr {$bank_height + 2 * $macro_halo + 0.5}]
set half_rows [expr {$bank_rows / 2}]
set lane_spans {}
for {set column 0} {$column < $bank_columns} {incr column} {
  set x [on_edge_track [expr {$region_west + $bank_share + $macro_pin_keepout + $column * ($bank_width + $macro_pin_keepout + $bank_share)}]]
  for {set row 0} {$row < $bank_rows} {incr row} {
    if {$row < $half_rows} {
      set y [expr {$middle - $bank_gap / 2.0 - ($half_rows - $row) * $row_pitch + $macro_halo}]
    } else {
      set y [expr {$middle + $bank_gap / 2.0 + ($row - $half_rows) * $row_pitch + $macro_halo}]
    }
    set lane [expr {$row / 2}]
    set bank [expr {4 * (2 * $column + $row % 2) + $lane}]
    set inst [$block findInst "u_linebuf.bank\[$bank\].u_bank.u_macro"]
    if {$inst eq "NULL"} {
      error "no line-buffer bank $bank"
    }
    place_macro_corner $inst $x $y R0
    lassign [inst_box $inst] llx lly urx ury
    if {[dict exists $lane_spans $lane]} {
      lassign [dict get $lane_spans $lane] low high
      dict set lane_spans $lane [list [expr {min($low, $lly)}] [expr {max($high, $ury)}]]
    } else {
      dict set lane_spans $lane [list $lly $ury]
    }
  }
}
block_macro_pin_edges $macro_pin_keepout
dict for {lane span} $lane_spans {
  puts [format "  lane %d cluster from %.3f to %.3f" $lane {*}$span]
}

# Place pins evenly over a span of one edge, each on a track of its layer
proc place_edge_pins {ports edge low high} {
  global pin_pitch
  lassign [die_box] die_llx die_lly die_urx die_ury
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  lassign [layer_grid [[ord::get_db_tech] findLayer $layer]] pitch offset
  set step [expr {($high - $low) / [llength $ports]}]
  if {$step < $pin_pitch / 2.0} {
    error "[llength $ports] pins on the $edge edge from $low to $high stand closer than [expr {$pin_pitch / 2.0}] um"
  }
  set position [expr {$low + $step / 2.0}]
  foreach port $ports {
    set along [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      west {set location [list $die_llx $along]; set size {0.084 0.024}}
      east {set location [list $die_urx $along]; set size {0.084 0.024}}
      south {set location [list $along $die_lly]; set size {0.024 0.084}}
      north {set location [list $along $die_ury]; set size {0.024 0.084}}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts [format "  %3d pins on the %-5s edge from %8.3f to %8.3f, %.3f um apart" [llength $ports] $edge $low $high $step]
}

# Name the bits of a bus, lowest first
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Name the scan ports of a range of chains, in and out by turns
proc scan_bits {first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $bits
}

# Place every pin by the sides of the plan
# Each partition's sample pins and scan pins, and each lane's output bits,
# face the pins that they feed. The port list is checked against the ports
# first, so that no port is left to the pin placer.
puts "Pins"
set partition_y {}
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
  lassign [inst_box [$block findInst $name]] llx lly urx ury
  dict set partition_y $name [list $lly $ury]
}
set sample_pins [lsort -real [lmap iterm [[$block findInst u_chan0] getITerms] {
  expr {[string match smp_data* [[$iterm getMTerm] getName]] ? [lindex [$iterm getAvgXY] 2] : [continue]}
}]]
set sample_offset [expr {([lindex $sample_pins 0] + [lindex $sample_pins end]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron] - [lindex [dict get $partition_y u_chan0] 0]}]
set placed_ports {}
proc place_group {ports edge low high} {
  upvar 1 placed_ports placed
  place_edge_pins $ports $edge $low $high
  lappend placed {*}$ports
}

place_group clk_smp south [expr {$die_llx + 0.5}] [expr {$west - 0.5}]
place_group rst_smp_n west $core_lly [expr {$core_lly + 2.0}]
foreach {index name orientation} {0 u_chan0 R0 1 u_chan1 MX 2 u_chan2 R0 3 u_chan3 MX} {
  lassign [dict get $partition_y $name] south north
  if {$orientation eq "R0"} {
    set center [expr {$south + $sample_offset}]
    set bits [bus_bits smp_data$index 0 11]
  } else {
    set center [expr {$north - $sample_offset}]
    set bits [lreverse [bus_bits smp_data$index 0 11]]
  }
  place_group $bits west [expr {$center - 6 * $pin_pitch}] [expr {$center + 6 * $pin_pitch}]
}
place_group [concat [scan_bits 16 31] smp_period [scan_bits 32 47]] west \
  [expr {$middle_south - 6.0}] [expr {$middle_north + 6.0}]
place_group [scan_bits 0 15] south [expr {$west + 10.0}] [expr {$west + 85.0}]
place_group [concat scan_en test_mode [scan_bits 64 71]] south $region_west [expr {$core_urx - 1.0}]
place_group [scan_bits 48 63] north [expr {$west + 10.0}] [expr {$west + 85.0}]
set apb_ports {}
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    lappend apb_ports [$bterm getName]
  }
}
place_group [concat trig_event [lsort -dictionary $apb_ports]] north $region_west [expr {$core_urx - 1.0}]
dict for {lane span} $lane_spans {
  place_group [bus_bits out_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] east {*}$span
}
place_group [concat out_valid out_last out_ready [bus_bits out_tag 0 15]] east \
  [expr {$middle - $bank_gap / 2.0}] [expr {$middle + $bank_gap / 2.0}]

# Stop on a port without a pin, or a pin placed twice
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [join [lrange $unplaced 0 9] { }]"
}
if {[llength [lsort -unique $placed_ports]] != [llength $placed_ports]} {
  error "a port was placed twice"
}
puts "Placed [llength $placed_ports] pins"
