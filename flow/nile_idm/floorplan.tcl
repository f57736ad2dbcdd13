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

# Place every pin from the pin table
# The table holds the pins of release 2.0, so that a chip which routes to
# that release takes this one unchanged. The pin placer would set them again.
set pin_table [file join [file dirname [info script]] pins.tsv]
set rows [dict create]
set file [open $pin_table]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "port\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] port edge layer x_low y_low x_high y_high
  dict set rows $port [list $layer $x_low $y_low $x_high $y_high]
}
close $file
puts "Pins from [file tail $pin_table]: [dict size $rows] rows"

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $rows [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a row in the pin table: [join [lrange $missing 0 9] { }]"
}

dict for {port row} $rows {
  lassign $row layer x_low y_low x_high y_high
  if {[$block findBTerm $port] eq "NULL"} {
    error "pin table row $port names no port"
  }
  place_pin -pin_name $port -layer $layer \
    -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
    -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]] \
    -force_to_die_boundary
}

# Stop on a pin that differs from its row
set moved 0
dict for {port row} $rows {
  lassign $row layer x_low y_low x_high y_high
  set bterm [$block findBTerm $port]
  set pins [$bterm getBPins]
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set expected [list $layer [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]]
  if {[llength $pins] != 1 || [llength $boxes] != 1 || $placed ne $expected} {
    puts "  $port placed at $placed, the table has $expected"
    incr moved
  }
}
if {$moved} {
  error "$moved pins differ from the pin table"
}
puts "Placed [dict size $rows] pins, each equal to its row"
