# Scan stitching

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common floorplan.tcl]
load_stage 5_scan_swap
apply_rules

# Place once for the flops' locations
global_placement -density $place_density -skip_io

# Stitch each clock domain's chains by location
set by_domain [scan_flops_by_domain]
foreach {domain first_bit count} $scan_chains {
  if {![dict exists $by_domain $domain]} {
    error "no scan flops are clocked from $domain"
  }
  stitch_domain $domain $first_bit $count $scan_chain_limit [dict get $by_domain $domain] $scan_port_buffer
  dict unset by_domain $domain
}
if {[dict size $by_domain] > 0} {
  error "scan flops on clocks without chains: [dict keys $by_domain]"
}
check_spare_flops "after the stitch"

# Buffer the scan enable as a tree over the flops
set enable_net [input_net scan_en]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE" && [is_scan_flop [$iterm getInst]]} {
    lappend enable_loads $iterm
  }
}
buffer_tree $enable_net $enable_loads $scan_enable_fanout $scan_enable_buffer scan_enable_tree
connect_supplies

run_hook scan_stitch
save_stage 6_scan_stitch
