# Routing tracks from the technology LEF

proc layer_grid {layer} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {double([$layer getPitch]) / $units}]
  set offset [expr {[$layer getWidth] / 2.0 / $units}]
  return [list $pitch $offset]
}

# Make tracks on every routing layer
# Each layer's own direction takes its LEF pitch, with the first wire edge on
# the die origin. The crossing direction takes the grid of the layer below, so
# that vias between the two land on tracks of both.
proc make_kit_tracks {} {
  set tech [ord::get_db_tech]
  set below {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    lassign [layer_grid $layer] pitch offset
    if {$below eq ""} {
      lassign [list $pitch $offset] cross_pitch cross_offset
    } else {
      lassign [layer_grid $below] cross_pitch cross_offset
    }
    if {$name eq "M2"} {
      make_row_tracks $layer $cross_pitch $cross_offset
    } elseif {[$layer getDirection] eq "HORIZONTAL"} {
      make_tracks $name -y_pitch $pitch -y_offset $offset -x_pitch $cross_pitch -x_offset $cross_offset
    } else {
      make_tracks $name -x_pitch $pitch -x_offset $offset -y_pitch $cross_pitch -y_offset $cross_offset
    }
    set below $layer
  }
}

# Make M2 tracks in step with the cell rows
# The cells' M2 pins lie on six tracks at the M1 pitch from 0.045 um above each
# row edge, and one track runs on the row edge itself.
proc make_row_tracks {layer cross_pitch cross_offset} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [microns [$site getHeight]]
  set name [$layer getName]
  set first 0.045
  set step 0.036
  for {set i 0} {$i < 6} {incr i} {
    make_tracks $name -y_pitch $row_height -y_offset [expr {$first + $i * $step}] \
      -x_pitch $cross_pitch -x_offset $cross_offset
  }
  make_tracks $name -y_pitch $row_height -y_offset $row_height \
    -x_pitch $cross_pitch -x_offset $cross_offset
}
