# Nile-IDM channel partition: the specification's limits
kind = "block"
kit = "asap7"

# Twice the partition's estimate of 27,000 cells
cells = 54000

# Partition share of the 2% static IR limit per rail; the top holds the other 1.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR analysis: 3 mW two-port and 2 mW single-port at 1.1 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram7_256x32 = 2.18
macro_mw.fakeram7_128x64 = 2.18
macro_mw.fakeregfile_128x64 = 3.27
macro_mw.fakeregfile_64x64 = 3.27
macro_mw.fakeregfile_32x46 = 3.27

# Sample clock, 1.2 GHz grade
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# Scan shift, 200 MHz
[[timing.clock]]
name = ["clk_smp"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Outline fixed at RTL freeze: 102.816 x 82.620 um, from the counted cells and macros at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 8500.0
