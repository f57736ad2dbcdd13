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
  return $masters
}
