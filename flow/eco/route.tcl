# Metal-only change: routing of the edited nets

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir eco settings.tcl]

# Read the layout with the edited nets pruned
read_kit_layout
read_def [file join $results_dir 15_eco_prune.def]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read a table with a header line as a list of dicts
proc read_table {path} {
  set stream [open $path]
  gets $stream header
  set columns [split $header "\t"]
  set rows {}
  while {[gets $stream line] >= 0} {
    set row [dict create]
    foreach column $columns value [split $line "\t"] {
      dict set row $column $value
    }
    lappend rows $row
  }
  close $stream
  return $rows
}

# Join each edited net's new pins on a net of their own
# Its block pin is the kept wire segment nearest to the new pins, so that the
# new wiring ends on the old. The kept wiring itself is held below like every
# other net.
set joins [dict create]
set anchors [dict create]
set window {}
foreach row [read_table [file join $results_dir eco_anchors.tsv]] {
  set name [dict get $row net]
  set join [odb::dbNet_create $block "${name}__eco"]
  set bterm [odb::dbBTerm_create $join "${name}__eco"]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set box [list [dict get $row xmin] [dict get $row ymin] [dict get $row xmax] [dict get $row ymax]]
  odb::dbBox_create $bpin [$tech findLayer [dict get $row layer]] {*}$box
  $bpin setPlacementStatus "FIRM"
  dict set joins $name $join
  dict set anchors $name [list [dict get $row layer] {*}$box]
  lappend window $box
}
foreach row [read_table [file join $results_dir eco_pins.tsv]] {
  set name [dict get $row net]
  if {[dict get $row role] eq "new" && [dict exists $joins $name]} {
    set iterm [[$block findInst [dict get $row instance]] findITerm [dict get $row pin]]
    $iterm disconnect
    $iterm connect [dict get $joins $name]
  }
  if {[dict get $row role] ne "removed"} {
    lappend window [list [dict get $row xmin] [dict get $row ymin] [dict get $row xmax] [dict get $row ymax]]
  }
}
set stream [open [file join $results_dir eco_routed.txt]]
set routed [lsort -unique [split [string trim [read $stream]]]]
close $stream
puts "eco: routing [llength $routed] nets: $routed"

# Bound the routing session to the change and a margin
set margin [dbu 20.0]
set llx [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 0}]] - $margin}]
set lly [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 1}]] - $margin}]
set urx [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 2}]] + $margin}]
set ury [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 3}]] + $margin}]
puts "eco: holding wires inside ([expr {$llx / 1000.0}], [expr {$lly / 1000.0}]) ([expr {$urx / 1000.0}], [expr {$ury / 1000.0}]) um"

# Hold every other net as special wiring, which the router neither moves nor
# routes, and drop the wires outside the window, which it never reaches
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $routed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  set inside 0
  $itr begin $wire
  while {[$itr next $shape]} {
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
    if {$x2 >= $llx && $x1 <= $urx && $y2 >= $lly && $y1 <= $ury} {
      set inside 1
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin_x [expr {$x1 - [[$via getBBox] xMin]}]
      set origin_y [expr {$y1 - [[$via getBBox] yMin]}]
      foreach via_box [$via getBoxes] {
        lappend boxes [list [$via_box getTechLayer] [expr {$origin_x + [$via_box xMin]}] [expr {$origin_y + [$via_box yMin]}] \
          [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}]]
      }
    } else {
      lappend boxes [list [$shape getTechLayer] $x1 $y1 $x2 $y2]
    }
  }
  if {$inside} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      if {[dict exists $anchors [$net getName]]} {
        lassign [dict get $anchors [$net getName]] anchor_layer ax1 ay1 ax2 ay2
        lassign $box layer x1 y1 x2 y2
        if {[$layer getName] eq $anchor_layer && $x1 >= $ax1 && $y1 >= $ay1 && $x2 <= $ax2 && $y2 <= $ay2} {
          continue
        }
      }
      odb::dbSBox_create $swire {*}$box NONE
    }
    incr held
    incr held_shapes [llength $boxes]
  }
  odb::dbWire_destroy $wire
}
puts "eco: $held nets held with $held_shapes shapes"

# Route the edited nets on the change's layers
lassign [split $eco_layers -] bottom top
set_routing_layers -signal $eco_layers
global_route -verbose
set report [file join $results_dir 15_eco_route.drc.rpt]
detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
write_def [file join $results_dir 15_eco_route.scratch.def]

# Stop on any violation that the router leaves on a routed net
# A join and the held wiring of its own net are one net in the layout, and
# two held nets keep the spacing that the full router gave them, so markers
# between those are left out.
set stream [open $report]
set text [read $stream]
close $stream
set markers 0
set skipped 0
foreach {all type sources} [regexp -all -inline -line {^violation type: (\S+)\n\s*srcs: (.*)$} $text] {
  set nets [lsort -unique [lmap source $sources {regsub {^net:} $source {}}]]
  set mine [lmap name $nets {expr {[lsearch -exact -sorted $routed $name] >= 0 ? $name : [continue]}}]
  set owners [lsort -unique [lmap name $nets {regsub {__eco$} $name {}}]]
  if {[llength $mine] == 0 || [llength $owners] == 1} {
    incr skipped
    continue
  }
  puts "eco: $type between $nets"
  incr markers
}
puts "eco: $skipped markers between held nets or within one net left out"
if {$markers > 0} {
  error "eco: the router leaves $markers violations on the routed nets, see $report"
}
puts "eco: routed with no violation"
