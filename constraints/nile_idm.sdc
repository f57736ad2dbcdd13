# Top-level constraints

# The flow reads this file alone, with scan_en and test_mode free, so that
# shift paths are timed at the functional periods and get hold repair. The
# mode files set sdc_mode to func or shift before they source it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift_mode [expr {$sdc_mode eq "shift"}]

# Sample clock
set smp_func_period 833.0
set shift_period 5000.0
set smp_period [expr {$shift_mode ? $shift_period : $smp_func_period}]
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

# APB clock
set apb_period [expr {$shift_mode ? $shift_period : 10000.0}]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The line-buffer macros have a typical view only, so they take 10% on both sides
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
if {$sdc_mode eq "func"} {
  # Hold scan and test mode off in functional operation
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$shift_mode} {
  # Hold both on in shift, which opens the clock gates and selects every scan input
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]
set apb_outside [at_mean_arrival apb_pclk]

# Shift mode gives every port 40% of its clock
set smp_shift_budget [expr {0.4 * $smp_period}]
set apb_shift_budget [expr {0.4 * $apb_period}]

# Samples and strobe, west edge
set smp_budget [expr {$shift_mode ? $smp_shift_budget : 320}]
set_input_delay {*}$smp_outside -max $smp_budget [get_ports {smp_data0 smp_data1 smp_data2 smp_data3 smp_period}]
set_input_delay {*}$smp_outside -min 0 [get_ports {smp_data0 smp_data1 smp_data2 smp_data3 smp_period}]

# Trigger, north edge
set trig_budget [expr {$shift_mode ? $smp_shift_budget : 400}]
set_input_delay {*}$smp_outside -max $trig_budget [get_ports trig_event]
set_input_delay {*}$smp_outside -min 0 [get_ports trig_event]

# Raster stream, east edge
set out_budget [expr {$shift_mode ? $smp_shift_budget : 450}]
set_input_delay {*}$smp_outside -max $out_budget [get_ports out_ready]
set_input_delay {*}$smp_outside -min 0 [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data out_tag out_last}]
set_output_delay {*}$smp_outside -max $out_budget $out_outputs
set_output_delay {*}$smp_outside -min 0 $out_outputs

# APB, north edge
set apb_budget [expr {$shift_mode ? $apb_shift_budget : 4000}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan
# Bits 71:70 carry the APB chains and the rest the sample-clock chains. The
# enables are timed against clk_smp alone. Where they reach APB flops, the
# crossing bound below holds them, and they never move while a clock runs.
set smp_scan_budget [expr {0.4 * $smp_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]
set smp_scan_in_names {}
set smp_scan_out_names {}
for {set bit 0} {$bit < 70} {incr bit} {
  lappend smp_scan_in_names "scan_in\[$bit\]"
  lappend smp_scan_out_names "scan_out\[$bit\]"
}
set smp_scan_in [get_ports $smp_scan_in_names]
set smp_scan_out [get_ports $smp_scan_out_names]
set apb_scan_in [get_ports {scan_in[70] scan_in[71]}]
set apb_scan_out [get_ports {scan_out[70] scan_out[71]}]
set_input_delay {*}$smp_outside -max $smp_scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$smp_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$smp_outside -max $smp_scan_budget $smp_scan_in
set_input_delay {*}$smp_outside -min 0 $smp_scan_in
set_output_delay {*}$smp_outside -max $smp_scan_budget $smp_scan_out
set_output_delay {*}$smp_outside -min 0 $smp_scan_out
set_input_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# Asynchronous resets
# Each raw reset reaches only the first stage of its two-flop synchronizer,
# which takes it at any phase. The wire is bounded to one period of its clock.
# Give each reset an arrival in its own domain, so the paths to the
# synchronizers are timed under the bound below and not left unconstrained
set_input_delay -clock clk_smp 0 [get_ports rst_smp_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
# Bound the sample reset
set_max_delay -ignore_clock_latency $smp_period -from [get_ports rst_smp_n]
# Drop hold on the sample reset, since its synchronizer makes no hold requirement
set_false_path -hold -from [get_ports rst_smp_n]
# Bound the APB reset
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
# Drop hold on the APB reset, since its synchronizer makes no hold requirement
set_false_path -hold -from [get_ports apb_presetn]

# Clock crossings
# Paths between clk_smp and apb_pclk end at synchronizers, or at registers that
# a synchronized request or acknowledge enables at least two cycles later. They
# are bounded to one functional sample period in every mode, so that held data
# settles before its qualifier is seen.
set crossing_bound $smp_func_period
# Bound the sample-to-APB crossings
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_smp] -to [get_clocks apb_pclk]
# Drop hold on them, since the qualifier holds the data stable around the capture
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks apb_pclk]
# Bound the APB-to-sample crossings
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_clocks clk_smp]
# Drop hold on them, since the qualifier holds the data stable around the capture
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk_smp]

# Scan enable
# In the flow's own mode scan_en is free, and it would be timed at the
# functional periods, into the APB flops even under the crossing bound above
# with a sample-clock input delay. It only moves in test, with both clocks at
# the shift period, and sign-off never times it (func holds it at 0, shift at
# 1). Bound it as shift mode budgets a port, with 40% of the shift period
# outside, so the layout stops stacking buffers on the enable for paths that
# never run at speed. Hold is left as it is, and scan_in and the chains keep
# the functional period and their hold repair.
if {$sdc_mode eq "flow"} {
  set scan_en_bound [expr {0.6 * $shift_period + $smp_scan_budget}]
  # Bound scan_en into every flop to the 60% of a shift period that shift mode
  # leaves a port, plus the sample-clock input delay that its arrival holds
  set_max_delay -ignore_clock_latency $scan_en_bound -from [get_ports scan_en]
}

# Hold repair margins by class of path
# The layout repairs hold with 15 ps of margin, which covers how far its timer
# after global routing trusted the routed hold of flop and scan inputs. Ports,
# line-buffer SRAM inputs and partition pins get 5 ps more, because detailed
# routing took about 5 ps at the ports, the SRAM views are typical only and
# flat timing reads less hold into a partition than its view. Sign-off never
# reads these lines.
# The sample inputs get 15 ps, since with hold repaired once after global
# routing flat timing read -0.8 ps at FF into the ingress registers with 5, and
# -1.5 ps with 10 at 833 ps. The
# sample clock's scan outputs get none, since with 5 the repair buffered 51 of
# them that sign-off then read at +72 ps or more.
if {$sdc_mode eq "flow"} {
  set hold_extra 5
  set smp_data_inputs [get_ports {smp_data0 smp_data1 smp_data2 smp_data3 smp_period trig_event out_ready}]
  set_input_delay {*}$smp_outside -min -[expr {3 * $hold_extra}] $smp_data_inputs
  set_input_delay {*}$smp_outside -min -$hold_extra $smp_scan_in
  set_input_delay {*}$apb_outside -min -$hold_extra $apb_inputs
  set_input_delay {*}$apb_outside -min -$hold_extra $apb_scan_in
  set_output_delay {*}$smp_outside -min -$hold_extra $out_outputs
  set_output_delay {*}$smp_outside -min 0 $smp_scan_out
  set_output_delay {*}$apb_outside -min -$hold_extra $apb_outputs
  set_output_delay {*}$apb_outside -min -$hold_extra $apb_scan_out

  # Raise the hold uncertainty at the SRAM and partition clock pins
  set macro_clock_pins {}
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == fakeregfile_128x64"]] {
    if {[get_name $pin] in {wclk rclk}} {
      lappend macro_clock_pins $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == nile_chan"]] {
    if {[get_name $pin] eq "clk_smp"} {
      lappend macro_clock_pins $pin
    }
  }
  set_clock_uncertainty -hold [expr {10 + $hold_extra}] $macro_clock_pins
}
