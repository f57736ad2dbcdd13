# Nile-IDM column derivative, top level: the specification's limits
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 16,000 cells
cells = 32000

# Top share of the 2% static IR limit per rail; the partition holds the other 0.5%
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis: 3 mW per two-port macro at 1.1 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeregfile_128x64 = 3.27

# Sample clock, 1.2 GHz grade
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# APB clock, 100 MHz, asynchronous to the sample clock
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift, 200 MHz on both clocks
[[timing.clock]]
name = ["clk_smp", "apb_pclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# West edge, ADC interface block adjacent
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

# North edge, cell-event trigger
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# North edge, APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# East edge, raster stream to the classifier across the die
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Every other port, scan included, in both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# One line per channel every 256 sample clocks, from the sustained workload
[[goal]]
figure = "bench_line_cycles"
max = 256.0

# Last sample of a pixel period to its line at the output, worst line of any run
[[goal]]
figure = "bench_line_latency_cycles"
max = 300.0

# Slot of the column derivative: at most 175 um wide and 380 um tall
[[goal]]
figure = "die_area_um2"
max = 66500.0
