# Channel partition constraints

# The flow reads this file alone, with scan_en and test_mode free, so that
# shift paths are timed at the functional period and get hold repair. The
# mode files set sdc_mode to func, shift or views before they source it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift_mode [expr {$sdc_mode eq "shift"}]

# Sample clock
set smp_period [expr {$shift_mode ? 5000.0 : 833.0}]
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% on both sides
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
if {$sdc_mode eq "func" || $sdc_mode eq "views"} {
  # Hold scan and test mode off in functional operation
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$shift_mode} {
  # Hold both on in shift, which opens the clock gates and selects every scan input
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Timing views are written without the driver, because the model would count
# the clock port's driving cell into every arc.
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]

# Inputs from top flops
# Every functional input leaves a flop in the top's edge ring, frame control or
# table handshake. The longest hop, from the top region to the far partition,
# is about 210 um: some 120 ps of repeated wire after 60 ps of clock to output,
# so 300 ps leaves the rest of the cycle to the partition.
set top_inputs [get_ports {rst_smp_n smp_data smp_period ctl_run mem_req mem_write mem_sel mem_addr mem_wdata}]
set_input_delay {*}$smp_outside -max 300 $top_inputs
set_input_delay {*}$smp_outside -min 0 $top_inputs

# Outputs to top flops
# Every output is driven from a flop. The pixel hop of about 210 um to the
# bank-steering flops and the table port's way to the handshake flops take
# some 120 ps of wire, repeaters and the capturing setup, so 500 ps is kept
# outside and the partition has the rest.
set top_outputs [get_ports {pix_valid pix_index pix_value pix_last mem_ack mem_rdata}]
set_output_delay {*}$smp_outside -max 500 $top_outputs
set_output_delay {*}$smp_outside -min 0 $top_outputs

# Scan
set scan_budget [expr {0.4 * $smp_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$smp_outside -max $scan_budget $scan_inputs
set_input_delay {*}$smp_outside -min 0 $scan_inputs
set_output_delay {*}$smp_outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$smp_outside -min 0 [get_ports scan_out]
