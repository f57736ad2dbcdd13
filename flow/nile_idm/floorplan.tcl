# Top floorplan

# Size the die from the partition
# The partitions form a 2 by 2 block at the west with channels between them
# and the edge ring around them. The die height follows, and the width is
# 1.6 times the height, which leaves the top region east of the block.
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster $block_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set core_height [expr {2 * $edge_ring + 2 * $partition_height + $channel_width}]
set die_height [snap_near [expr {$core_height + 2 * $core_margin_y}] 0.27]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set die_width [snap_near [expr {$aspect_ratio * $die_height}] 0.432]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set region_width [expr {$core_width - $edge_ring - 2 * $partition_width - $channel_width - $block_halo}]
puts "Top size"
puts [format "  partition %.3f x %.3f um" $partition_width $partition_height]
puts [format "  height %.2f = 2 x %.2f margin + 2 x %.1f ring + 2 x %.2f partition + %.1f channel" \
  $die_height $core_margin_y $edge_ring $partition_height $channel_width]
puts [format "  width  %.3f = %.1f x height" $die_width $aspect_ratio]
puts [format "  top region east of the partitions %.2f um wide" $region_width]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks
lassign [core_box] core_llx core_lly core_urx core_ury
lassign [die_box] die_llx die_lly die_urx die_ury

# Place the partitions
# Every corner sits on a multiple of the lower layers' pitches, so the
# partition's pins land on the top's tracks. A mirrored copy is shifted off
# that grid by twice the M4 track offset less its height, taken modulo the
# pitch, which puts its mirrored M4 pins back on the tracks.
puts "Partitions"
lassign [layer_grid [[ord::get_db_tech] findLayer M4]] m4_pitch m4_offset
set mirror_shift [expr {fmod(2 * $m4_offset - fmod($partition_height, $m4_pitch) + 2 * $m4_pitch, $m4_pitch)}]
set west [snap_near [expr {$core_llx + $edge_ring}] 0.432]
set east [snap_down [expr {$west + $partition_width + $channel_width}] 0.432]
set south [snap_near [expr {$core_lly + $edge_ring}] $m4_pitch]
set north [expr {[snap_down [expr {$south + $partition_height + $channel_width - $mirror_shift}] $m4_pitch] + $mirror_shift}]
foreach {name x y orientation} [list \
    u_chan0 $west $south R0 \
    u_chan1 $east $south R0 \
    u_chan2 $west $north MX \
    u_chan3 $east $north MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "  %-8s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}
set channel_south [expr {$south + $partition_height}]
set channel_north $north
set block_east [expr {$east + $partition_width}]

# Place the line-buffer banks as a 4 by 4 array in the top region
# Row i holds the four banks of output lane i (banks i, 4+i, 8+i and 12+i),
# so each lane's read mux sits beside its out_data pins on the east edge. All
# pins face west, toward the steering flops. Of the free width, the steering
# gets one share, each gap between columns one and the read mux and output
# flops at the east edge two.
puts "Banks"
lassign [master_size fakeregfile_128x64] bank_width bank_height
set region_west [expr {$block_east + $block_halo}]
set free_width [expr {$core_urx - $region_west - $bank_columns * ($bank_width + $macro_pin_keepout)}]
set share [expr {$free_width / ($bank_columns + 2)}]
set row_pitch [expr {$bank_height + 2 * $macro_halo + 0.5}]
set array_south [expr {$core_lly + $macro_halo}]
for {set column 0} {$column < $bank_columns} {incr column} {
  set x [on_edge_track [expr {$region_west + $share + $macro_pin_keepout + $column * ($bank_width + $macro_pin_keepout + $share)}]]
  for {set row 0} {$row < $bank_rows} {incr row} {
    set bank [expr {$bank_rows * $column + $row}]
    set inst [$block findInst "u_linebuf.bank\[$bank\].u_bank.u_macro"]
    if {$inst eq "NULL"} {
      error "no line-buffer bank $bank"
    }
    place_macro_corner $inst $x [expr {$array_south + $row * $row_pitch}] R0
  }
}
set array_north [expr {$array_south + $bank_rows * $row_pitch}]
block_macro_pin_edges $macro_pin_keepout

# Put the sample clock at the southwest corner
place_pin -pin_name clk_smp -layer $pin_layer_vertical \
  -location [list [expr {$die_llx + 2.0}] $die_lly] -force_to_die_boundary

# Put each partition's samples and scan ports in line with its own pins
# A port sits on the die edge across the ring from the partition pin that its
# edge register or port buffer feeds.
proc align_ports {partition pins ports edge layer} {
  lassign [die_box] die_llx die_lly die_urx die_ury
  set inst [[ord::get_db_block] findInst $partition]
  foreach pin $pins port $ports {
    set box [[$inst findITerm $pin] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      left { set x $die_llx }
      bottom { set y $die_lly }
      top { set y $die_ury }
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

foreach {channel partition} {0 u_chan0 2 u_chan2} {
  set pins {}
  set ports {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend pins "smp_data\[$bit\]"
    lappend ports "smp_data$channel\[$bit\]"
  }
  align_ports $partition $pins $ports left $pin_layer_horizontal
}
foreach {channel partition edge} {0 u_chan0 bottom 1 u_chan1 bottom 2 u_chan2 top 3 u_chan3 top} {
  set pins {}
  set ports {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set top_bit [expr {16 * $channel + $bit}]
    lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
    lappend ports "scan_in\[$top_bit\]" "scan_out\[$top_bit\]"
  }
  align_ports $partition $pins $ports $edge $pin_layer_vertical
}

# Put the east partitions' samples, the strobe and the reset at the channel
# Horizontal wires reach the east partitions only through the channel.
set_io_pin_constraint -pin_names [get_ports {smp_data1 smp_data3 smp_period rst_smp_n}] \
  -region left:[expr {$channel_south + 0.5}]-[expr {$channel_north - 0.5}]

# Put the trigger and the APB on the north edge above the top region
set_io_pin_constraint -pin_names [get_ports {trig_event apb_*}] \
  -region top:[expr {$region_west + 1.0}]-[expr {$core_urx - 1.0}]

# Put each output lane on the east edge beside its row of banks
for {set lane 0} {$lane < $bank_rows} {incr lane} {
  set bits {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend bits "out_data\[$bit\]"
  }
  set row_south [expr {$array_south + $lane * $row_pitch}]
  set_io_pin_constraint -pin_names [get_ports $bits] \
    -region right:[expr {$row_south}]-[expr {$row_south + $row_pitch}]
}
set_io_pin_constraint -pin_names [get_ports {out_valid out_ready out_last out_tag*}] \
  -region right:[expr {$array_north}]-[expr {$core_ury - 1.0}]

# Put the top's own scan ports and the test controls on the south edge under the banks
set own_scan {scan_en test_mode}
for {set bit 64} {$bit < 72} {incr bit} {
  lappend own_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names [get_ports $own_scan] \
  -region bottom:[expr {$region_west + 1.0}]-[expr {$core_urx - 1.0}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
