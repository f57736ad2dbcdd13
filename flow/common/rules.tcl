# Manufacturability rules

# List the kit's cell masters with at least the given number of signal pins
# Every pin that is not a supply counts, the clock pin included.
proc busy_masters {pin_count} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals >= $pin_count} {
        lappend masters [$master getName]
      }
    }
  }
  return [lsort -unique $masters]
}

# Set the rules that the tools keep only for the session
# Every stage that places or routes calls this first: the padding holds
# before every legalization, and the layers hold for every route.
proc apply_rules {} {
  global padding_pin_count padding_sites signal_layers clock_layers
  set masters [busy_masters $padding_pin_count]
  set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
  set_routing_layers -signal $signal_layers -clock $clock_layers
  puts "Rules: padding of $padding_sites site on [llength $masters] masters, signals on $signal_layers, clock trunks on $clock_layers"
  if {[info exists ::macro_corridor_adjustment] && [llength [info procs placed_macros]]} {
    reserve_macro_pin_corridors
  }
  return $masters
}

# Take routing capacity off the columns beside the macros' pin edges
# The nets to the macro pins fill every track of the upper vertical layer in
# a strip beside the pin edge, and a clock stage placed there reaches that
# layer only through a long stub below it. With less capacity there, the
# router takes other nets up to the next vertical layer.
proc reserve_macro_pin_corridors {} {
  global macro_corridor_layer macro_corridor_width macro_corridor_adjustment
  set strips [macro_pin_strips $macro_corridor_width]
  foreach strip $strips {
    lassign $strip inst x1 y1 x2 y2
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $macro_corridor_layer \
      -adjustment $macro_corridor_adjustment
  }
  puts [format "Rules: %s capacity cut by %.0f%% in %d strips of %.1f um beside macro pins" \
    $macro_corridor_layer [expr {100 * $macro_corridor_adjustment}] [llength $strips] $macro_corridor_width]
}
