# Partition spare queries

set spare_regions {capture fft {power and bins}}

# List the boxes that the spare groups keep clear of
# The tree starts at the two clock gates fixed below the clock pin.
proc spare_keepouts {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    lassign [inst_box $inst] llx lly urx ury
    lappend boxes [list [$inst getName] [expr {$llx - 5.0}] [expr {$lly - 5.0}] [expr {$urx + 5.0}] [expr {$ury + 5.0}]]
  }
  if {[llength $boxes] != 2} {
    error "expected two fixed clock gates below the clock pin, found [llength $boxes]"
  }
  return $boxes
}

# Name the floorplan region of each point
# The delay SRAMs stand between the coefficient table at the west and the bin
# table at the east.
proc spare_region_names {points} {
  set macros [lsort -real -index 1 [lmap inst [placed_macros] {list $inst {*}[inst_box $inst]}]]
  set delays [lrange $macros 1 end-1]
  set fft_west [lindex $delays 0 1]
  set fft_east [lindex $delays end 3]
  set names {}
  foreach point $points {
    set x [lindex $point 0]
    if {$x < $fft_west} {
      lappend names capture
    } elseif {$x <= $fft_east} {
      lappend names fft
    } else {
      lappend names "power and bins"
    }
  }
  return $names
}
