# Top port buffers

# Buffer every port that switches
# Clock inputs and the constant scan outputs get none here. The clocks are
# left to the clock tree, and the scan outputs get theirs when the chains are
# stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Find the buffer that a port drives or is driven by
proc port_buffer_of {bterm master_name} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return $inst
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      return $inst
    }
  }
  return {}
}

# Place each buffer in the ring, just inside its pin
lassign [die_box] die_llx die_lly die_urx die_ury
lassign [core_box] core_llx core_lly core_urx core_ury
set occupancy [row_occupancy]
set placed 0
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set buffer [port_buffer_of $bterm $port_buffer]
  if {$buffer eq ""} {
    lappend unbuffered [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, $core_llx + 0.3), $core_urx - 0.7)}]
  set y [expr {min(max($y, $core_lly), $core_ury - 0.27)}]
  place_cell_near $buffer $x $y occupancy
  incr placed
}
puts "Placed $placed port buffers at their pins"
puts "Ports without a buffer: [llength $unbuffered] ([join [lrange $unbuffered 0 11] { }] ...)"
