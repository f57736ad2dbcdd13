# Top clock sinks

# Take every top sink off the clock port
# The port keeps only the trunk. The partitions go on their branches, and the
# top's registers on the fifth branch.
set port_net [[$block findBTerm clk_smp] getNet]
set partition_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  set name [[$iterm getInst] getName]
  if {$name in $partitions} {
    dict set partition_pins $name $iterm
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}

# Find the line buffer's branch gate above the bank gates
# The bank gates were taken off the branch gate's output before the tree was
# built. They go back onto it, and the branch gate itself leaves the top's
# sinks, so that no bank clock can bypass it.
set branch_nets [lsort -unique [lmap entry $detached_gates {lindex $entry 1}]]
if {[llength $branch_nets] != 1} {
  error "bank gates hang from [llength $branch_nets] nets, where one branch gate should drive them all"
}
set bank_net [$block findNet [lindex $branch_nets 0]]
set branch_driver [net_driver $bank_net]
if {$branch_driver eq "" || ![string match ICG* [[[$branch_driver getInst] getMaster] getName]]} {
  error "the bank gates' clock net [lindex $branch_nets 0] is not driven by a clock gate"
}
set branch_gate [$branch_driver getInst]
set branch_clock [$branch_gate findITerm CLK]
set branch_sinks [llength $top_sinks]
set top_sinks [lsearch -all -inline -not -exact $top_sinks $branch_clock]
if {[llength $top_sinks] != $branch_sinks - 1} {
  error "branch gate [$branch_gate getName] was not a sink of the top's clock"
}
set bank_gates {}
foreach entry $detached_gates {
  lassign $entry iterm net_name
  $iterm connect $bank_net
  lappend bank_gates [$iterm getInst]
}
set detached_gates {}
$bank_net setSigType CLOCK
puts "Branch gate [$branch_gate getName] above [llength $bank_gates] bank clock gates"
