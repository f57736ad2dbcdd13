# Metal-only change: new connections

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir eco settings.tcl]

puts "Loading the routed layout $::env(FLOW_ECO_START)"
read_kit_layout
read_db $::env(FLOW_ECO_START)
set block [ord::get_db_block]

# Name of an instance without the escapes of its brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Follow a net back through buffers and inverters to the cell that drives it
proc source_cell {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Check the cells that the change relies on
foreach {name master pins} $eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the layout"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is a [[$inst getMaster] getName], not a $master"
  }
  foreach {pin register} $pins {
    set cell [source_cell [[$inst findITerm $pin] getNet]]
    if {$cell eq "" || [plain_name $cell] ne $register} {
      error "eco: $name pin $pin does not come from $register"
    }
  }
  puts "eco: $name is the $master that the change expects"
}

# Check that the hold gate decides every counter flop
set hold_net [[[$block findInst _09647_] findITerm Y] getNet]
set reached [dict create]
set frontier [list $hold_net]
for {set depth 0} {$depth < 8} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set reached [plain_name $inst] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
set counter [lsort [lmap inst [$block getInsts] {expr {[string match $eco_counter [plain_name $inst]] ? [plain_name $inst] : [continue]}}]]
set missed [lmap name $counter {expr {[dict exists $reached $name] ? [continue] : $name}}]
if {[llength $counter] != 16 || [llength $missed] > 0} {
  error "eco: the hold gate reaches [expr {[llength $counter] - [llength $missed]}] of [llength $counter] counter flops"
}
puts "eco: the hold gate decides all 16 counter flops"

# Record the pins of every net that the change edits
proc net_pins {net} {
  set pins {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
set before [dict create]
foreach {name pin new_name old_name} $eco_moves {
  foreach net_name [list $new_name $old_name] {
    if {$net_name ne "-" && ![dict exists $before $net_name]} {
      dict set before $net_name [net_pins [$block findNet $net_name]]
    }
  }
}

# Lift dont_touch from the cells and nets that the change edits
# The spares, their ties and tie nets are kept from the repair steps. They get
# it back once connected, and the taken spares keep it as logic.
set kept {}
foreach {name pin new_name old_name} $eco_moves {
  foreach object [list [$block findInst $name] [$block findNet $old_name]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
}
puts "eco: dont_touch lifted from [llength [lsort -unique $kept]] cells and nets"

# Move the pins
set changed [dict create]
foreach {name pin new_name old_name} $eco_moves {
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  set old_now [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_now ne $old_name} {
    error "eco: $name/$pin is on $old_now, expected $old_name"
  }
  set new [$block findNet $new_name]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block $new_name]
    puts "eco: new net $new_name"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed $old_name 1
  }
  $iterm connect $new
  dict set changed $new_name 1
  puts "eco: $name/$pin from $old_name to $new_name"
}

foreach object [lsort -unique $kept] {
  $object setDoNotTouch 1
}

# List the pins of the edited nets, kept, taken off or new, with their boxes
set pins_file [open [file join $results_dir eco_pins.tsv] w]
puts $pins_file "net\tinstance\tpin\trole\txmin\tymin\txmax\tymax\tlayers"
foreach net_name [lsort [dict keys $before]] {
  set after [net_pins [$block findNet $net_name]]
  set old_pins [dict get $before $net_name]
  foreach entry [lsort -unique [concat $old_pins $after]] {
    lassign $entry inst_name pin
    set was [expr {[lsearch -exact $old_pins $entry] >= 0}]
    set is [expr {[lsearch -exact $after $entry] >= 0}]
    set role [expr {$was && $is ? "kept" : ($is ? "new" : "removed")}]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend layers [$layer getName]
        }
      }
    }
    puts $pins_file [join [list $net_name $inst_name $pin $role [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [join [lsort -unique $layers] ,]] "\t"]
  }
}
close $pins_file

# List the nets whose pins changed
set nets_file [open [file join $results_dir eco_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
  puts $nets_file $name
}
close $nets_file
puts "eco: [dict size $changed] nets change their pins"

# List the spares taken, from the record of their insertion
set record [open $::env(FLOW_ECO_SPARES)]
gets $record header
set columns [split $header "\t"]
set rows [dict create]
while {[gets $record line] >= 0} {
  set row [dict create]
  foreach column $columns value [split $line "\t"] {
    dict set row $column $value
  }
  dict set rows [dict get $row instance] $row
}
close $record
set taken [open [file join $results_dir spares_taken.tsv] w]
puts $taken "instance\tgroup\tkind\tmaster\tuse"
foreach name [lsort -unique [lmap {name pin new old} $eco_moves {expr {[string match spare_* $name] ? $name : [continue]}}]] {
  set row [dict get $rows $name]
  set uses [lmap {inst pin new old} $eco_moves {expr {$inst eq $name ? "$pin $new" : [continue]}}]
  puts $taken [join [list $name [dict get $row group] [dict get $row kind] [dict get $row master] [join $uses ", "]] "\t"]
}
close $taken

save_stage 14_eco_connect
