# Hand-off timing figures

# List the ports that an SDC file holds by case analysis
proc case_ports {sdc} {
  set stream [open $sdc]
  set ports {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> port]} {
      lappend ports $port
    }
  }
  close $stream
  return $ports
}

# Write the worst setup and hold slack of the session
proc write_worst_slacks {path} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 6
  report_worst_slack -min -digits 6
  set text [sta::redirect_string_end]
  if {![regexp {worst slack max ([-0-9.]+)} $text -> setup] || ![regexp {worst slack min ([-0-9.]+)} $text -> hold]} {
    error "no worst slack in:\n$text"
  }
  set stream [open $path w]
  puts $stream "setup_ps\t$setup"
  puts $stream "hold_ps\t$hold"
  close $stream
  puts "handoff: worst setup $setup ps, hold $hold ps"
}

# Write the setup and hold slack of every port but clocks and constants
# A port's slack is that of the worst path through it. An input that reaches
# no endpoint is left out, since the timer then gives minus its arrival.
proc write_port_slacks {path skipped} {
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend skipped [get_full_name $pin]
    }
  }
  set stream [open $path w]
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skipped} {
      continue
    }
    if {[get_property $port direction] eq "input" && ![llength [get_fanout -from $port -flat -endpoints_only]]} {
      continue
    }
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack -
      }
      lappend slacks $slack
    }
    puts $stream [join [concat $name $slacks] \t]
    incr count
  }
  close $stream
  puts "handoff: $count port slacks written"
}
