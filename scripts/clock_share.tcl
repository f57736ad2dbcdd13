# Common clock path of the banks and the top's registers

source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join $flow_dir common floorplan.tcl]
source [file join $flow_dir common scan.tcl]
load_stage $::env(SHARE_STAGE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex [flow_corners] 0]
set block [ord::get_db_block]

# Give the early and late clock arrival at a pin
proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# List the driver pins from a clock pin back to the clock port
proc clock_path {iterm} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an open clock pin"
    }
    if {[llength [$net getBTerms]] > 0} {
      return $path
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set path [linsert $path 0 $driver]
    set inst [$driver getInst]
    set next {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      error "no clock input on [$inst getName]"
    }
    set iterm $next
  }
  error "clock path of [[$iterm getInst] getName] does not end"
}

# Collect the bank clock pins and the top's sample clock registers
set bank_pins {}
set register_pins {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_spare_flop $inst]} {
    incr spares
  } elseif {[$master getName] eq "fakeregfile_128x64"} {
    foreach name {wclk rclk} {
      lappend bank_pins [$inst findITerm $name]
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL" && [lindex [clock_path $clock] 0] ne ""} {
      lappend register_pins $clock
    }
  }
}
puts "clock_share: left out $spares spare flops, which clock no path until an ECO uses them"
if {[llength $bank_pins] != 32} {
  error "found [llength $bank_pins] bank clock pins, not 32"
}

# Find the last cell that every bank pin shares with the sample clock registers
set reference [clock_path [lindex $bank_pins 0]]
set shared [llength $reference]
foreach iterm [concat $bank_pins $register_pins] {
  set path [clock_path $iterm]
  if {[[[lindex $path 0] getInst] getName] ne [[[lindex $reference 0] getInst] getName]} {
    continue
  }
  set common 0
  while {$common < min($shared, [llength $path]) && [lindex $path $common] eq [lindex $reference $common]} {
    incr common
  }
  set shared $common
}
set divergence [lindex $reference [expr {$shared - 1}]]
set divergence_pin [get_pins [[$divergence getInst] getName]/[[$divergence getMTerm] getName]]
lassign [arrival $divergence_pin] divergence_early divergence_late

# Average the arrivals of each group
proc mean_arrivals {iterms root_name} {
  set early 0.0
  set late 0.0
  set count 0
  foreach iterm $iterms {
    set path [clock_path $iterm]
    if {[[[lindex $path 0] getInst] getName] ne $root_name} {
      continue
    }
    lassign [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] pin_early pin_late
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
    incr count
  }
  return [list [expr {$early / $count}] [expr {$late / $count}] $count]
}
set root_name [[[lindex $reference 0] getInst] getName]
lassign [mean_arrivals $bank_pins $root_name] bank_early bank_late bank_count
lassign [mean_arrivals $register_pins $root_name] register_early register_late register_count

# Report the unshared latency and the hold pessimism it costs at the banks
set divergence_mid [expr {($divergence_early + $divergence_late) / 2.0}]
set bank_unshared [expr {($bank_early + $bank_late) / 2.0 - $divergence_mid}]
set register_unshared [expr {($register_early + $register_late) / 2.0 - $divergence_mid}]
set pessimism [expr {($bank_late - $register_early) - ($divergence_late - $divergence_early) \
  - (($bank_early + $bank_late) / 2.0 - ($register_early + $register_late) / 2.0)}]
puts [format "clock_share: %s %s shared up to %s, arrival %.1f:%.1f ps" $::env(SHARE_STAGE) $corner \
  [get_full_name $divergence_pin] $divergence_early $divergence_late]
puts [format "clock_share: %s banks %d at %.1f:%.1f ps, registers %d at %.1f:%.1f ps" $corner \
  $bank_count $bank_early $bank_late $register_count $register_early $register_late]
puts [format "clock_share: %s unshared %.1f ps to the banks, %.1f ps to the registers, hold pessimism %.1f ps" \
  $corner $bank_unshared $register_unshared $pessimism]
