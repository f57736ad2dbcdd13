# Column derivative constraints

# The derivative is the top in another outline, so every clock, mode and
# port budget is the top's.
source [file join [file dirname [info script]] nile_idm.sdc]

# Time the sample-clock inputs and scan inputs against the mean of the whole hierarchy
# The port budgets count from the mean clock arrival at the registers. Across
# the hierarchy that mean lies about 50 ps after the top's own at SS, because
# the partitions' registers far outnumber the top's, which lead them. In the
# first full pass out_ready met the top's sign-off by 12.4 ps and missed flat
# timing by 7.7 ps, behind two hold buffers, and with out_ready mended,
# scan_in[69] missed by 10.7 ps in the same way. The flow therefore times these
# inputs with 25 ps more outside the block, and gives out_ready the hold margin
# of every other port, 5 ps, where the sample inputs keep 15. With 50 ps and
# 15, hold repair could no longer reach out_ready's other ends, which missed
# hold by 26 ps in the flow. Sign-off's mode files never read these lines.
if {$sdc_mode eq "flow"} {
  set flat_mean_offset 25
  set_input_delay {*}$smp_outside -min -$hold_extra [get_ports out_ready]
  set_input_delay {*}$smp_outside -max [expr {$smp_budget + $flat_mean_offset}] \
    [get_ports {smp_data0 smp_data1 smp_data2 smp_data3 smp_period}]
  set_input_delay {*}$smp_outside -max [expr {$trig_budget + $flat_mean_offset}] [get_ports trig_event]
  set_input_delay {*}$smp_outside -max [expr {$out_budget + $flat_mean_offset}] [get_ports out_ready]
  set_input_delay {*}$smp_outside -max [expr {$smp_scan_budget + $flat_mean_offset}] $smp_scan_in
}
