# Top supply feed points

# List the bump sites of each rail that lie on the core's straps
# Every site inside the die gets a bump, but a site off the core has no strap
# under it and is left out. The lattice may be shifted north.
proc bump_sites {origin pitch shift_y} {
  lassign [core_box] core_llx core_lly core_urx core_ury
  set sites {}
  for {set x $origin} {$x < $core_urx} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$origin + $shift_y}]} {$y < $core_ury} {set y [expr {$y + $pitch}]} {
      if {$x > $core_llx && $y > $core_lly} {
        lappend sites [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  return $sites
}

set sources [open [file join $final_dir $level.power.toml] w]
puts $sources "# Supply feed points at the bump sites, written by flow/12_final.tcl"
puts $sources "\[power\]"
foreach {net origin} [list VDD $vdd_bump_origin VSS $vss_bump_origin] {
  set sites [bump_sites $origin $bump_pitch $bump_shift_y]
  puts $sources "sources.$net = \[[join $sites {, }]\]"
  puts "[llength $sites] $net bump sites"
}
close $sources
